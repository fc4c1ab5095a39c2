run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2
place-146f7a5,146f7a5,detailed placement,-1.0,-1.2,not measured,not measured,not measured,not measured
layout-r01,bd4ca65,clock tree,9.1,0.0,4.0,not measured,not measured,not measured
layout-r02,bd4ca65,clock tree,9.9,0.0,6.6,not measured,not measured,not measured
layout-r03,bd4ca65,global route,not measured,not measured,not measured,132,not measured,9975
layout-r04,bd4ca65,global route,1.5,0.0,4.3,87,not measured,9774
layout-trial-d,bd4ca65,global route,12.6,0.0,1.2,not measured,not measured,not measured
layout-trial-e,bd4ca65,global route,27.6,0.0,3.7,not measured,not measured,not measured
layout-trial-f,bd4ca65,global route,20.2,0.0,0.7,not measured,not measured,not measured
layout-r05,bd4ca65,detailed route,not measured,not measured,not measured,76,244,9529
layout-r06,bd4ca65,final,31.2,0.0,-8.0,101,0,9534
layout-r07,bd4ca65,final,33.4,0.0,0.5,56,0,9568
layout-r08,0bc6dcf,final,25.8,0.0,2.0,73,0,9518
layout-r08b,1bbee64,final,24.7,0.0,0.0,56,0,9503
layout-trial-l,1bbee64,final,13.2,0.0,1.8,not measured,0,not measured
layout-r09,1bbee64,final,16.6,0.0,6.1,176,0,9548
signoff-r09,1bbee64,sign-off,29.8,0.0,2.2,not measured,0,9382
layout-b1eb6e7,b1eb6e7,final,21.1,0.0,6.0,138,0,9370
signoff-b1eb6e7,b1eb6e7,sign-off,31.5,0.0,4.4,not measured,0,9370
layout-eba1357,eba1357,final,14.7,0.0,9.9,156,0,9413
signoff-744edb4,744edb4,sign-off,21.0,0.0,8.3,not measured,0,9413
signoff-eco-47c1ffa,47c1ffa,sign-off,22.8,0.0,8.4,not measured,0,9416
release-ad4dc20-frozen,ad4dc20,release sign-off,21.0,0.0,8.3,not measured,0,9413
release-ad4dc20-eco,ad4dc20,release sign-off,22.8,0.0,8.4,not measured,0,9416
grade-r01,95232a3,sign-off slack,3.1,0.0,-15.5,not measured,not measured,not measured
grade-t1,9d3f73a,sign-off slack,3.2,0.0,-9.1,not measured,not measured,9469.0
grade-t3,bc4a404,sign-off slack,3.9,0.0,1.6,not measured,not measured,9453.9
grade-t4,bc4a404,sign-off slack,13.6,0.0,-1.9,not measured,not measured,9188.2
grade-t5,bc4a404,sign-off slack and clocks,8.8,0.0,5.7,not measured,not measured,9264.0
grade-t6,bc4a404,sign-off slack,10.2,0.0,-2.9,not measured,not measured,9277.3
grade-t7,bc4a404,final,not measured,not measured,not measured,not measured,not measured,9277.3
grade-t8,bc4a404,clock tree (stopped: FLW-0971),not measured,not measured,not measured,not measured,not measured,not measured
grade-t9,bc4a404,final,not measured,not measured,not measured,not measured,not measured,not measured
grade-t10,41d384d,sign-off slack,11.7,0.0,-5.7,not measured,not measured,9267.4
grade-t11,bc4a404,final,not measured,not measured,not measured,not measured,not measured,not measured
grade-t12,41d384d,sign-off slack,7.4,0.0,0.9,not measured,not measured,9294.1
grade-t13,7422def,sign-off slack,9.0,0.0,1.3,not measured,not measured,9254.1
signoff-grade-7422def,7422def,sign-off,9.0,0.0,1.3,not measured,0,9284.9
release-9ebdcea-frozen,9ebdcea,release sign-off,21.0,0.0,8.3,not measured,0,9413
release-9ebdcea-eco,9ebdcea,release sign-off,22.8,0.0,8.4,not measured,0,9416
release-9ebdcea-grade,9ebdcea,release sign-off,9.0,0.0,1.3,not measured,0,9284.9
revc-t1,ca76a91,sign-off slack,-440.8,not measured,not measured,not measured,not measured,not measured
revc-t2,43ca06c,sign-off slack,9.5,0.0,1.1,not measured,not measured,not measured
revc-t3,7ebeb11,sign-off slack,-70.4,not measured,not measured,not measured,not measured,not measured
signoff-revc-7ebeb11,7ebeb11,sign-off,9.5,0.0,1.1,not measured,0,9284.9
release-974a7d9-frozen,95a4e7c,release sign-off,21.0,0.0,8.3,not measured,0,9413
release-974a7d9-eco,95a4e7c,release sign-off,22.8,0.0,8.4,not measured,0,9416
release-974a7d9-grade,95a4e7c,release sign-off,9.0,0.0,1.3,not measured,0,9284.9
release-974a7d9-revc,974a7d9,release sign-off,9.5,0.0,1.1,not measured,0,9284.9
compact-t1,60869e6,sign-off,36.3,0.0,5.4,204,0,9358
compact-t2,68aed69,sign-off,60.8,0.0,6.1,141,0,9415.1
compact-t3,d1c11ed,sign-off,not kept,not kept,not kept,136,0,not kept
compact-t4,7f1b542,sign-off,not kept,not kept,not kept,253,0,not kept
signoff-compact-7469017,7469017,sign-off,51.5,0.0,7.0,193,0,9297.4
release-0993934-frozen,91c8424,release sign-off,21.0,0.0,8.3,not measured,0,9413.4
release-0993934-eco,91c8424,release sign-off,22.8,0.0,8.4,not measured,0,9416.2
release-0993934-grade,91c8424,release sign-off,9.0,0.0,1.3,not measured,0,9284.9
release-0993934-revc,91c8424,release sign-off,9.5,0.0,1.1,not measured,0,9284.9
release-0993934-compact,05921ed,release sign-off,51.5,0.0,7.0,not measured,0,9297.4
lp-t1,cade01d,sign-off (no record),58.6,0.0,3.7,125,0,9430.0
signoff-lp-4899bf4,4899bf4,sign-off,58.6,0.0,3.7,125,0,9430.0
release-432339e-lp,432339e,release sign-off,58.6,0.0,3.7,not measured,0,9430.0
deep-t1,c555ceb,sign-off (logic; layout; decks; timing),63.6,0.0,5.4,175,0,9415.9
signoff-deep-2a43043,2a43043,sign-off,63.6,0.0,5.4,175,0,9415.9
release-7532386-deep,7532386,release sign-off,63.6,0.0,5.4,not measured,0,9415.9
bench-reset-ready,b285d2e,bench (RTL),not measured,not measured,not measured,not measured,not measured,not measured
grade-t14,b285d2e,sign-off (slack; clocks),-7.8,-19.5,-2.6,not measured,not measured,not measured
grade-mend-t1,b285d2e,sign-off (slack; frozen; goals),9.0,0.0,1.7,not measured,not measured,9284.9
signoff-501737a-eco,501737a,sign-off,23.8,0.0,8.3,not measured,0,9417.1
signoff-501737a-1ghz,501737a,sign-off (failed: electrical),9.0,0.0,1.7,not measured,0,9284.9
signoff-501737a-1ghz-eco,501737a,sign-off (failed: electrical),6.1,0.0,1.0,not measured,0,9284.9
signoff-501737a-compact,501737a,sign-off,47.8,0.0,7.5,197,0,9316.6
signoff-501737a-lp,501737a,sign-off,24.2,0.0,7.4,183,0,9461.7
signoff-501737a-deep,501737a,sign-off,69.7,0.0,5.6,172,0,9443.9
signoff-501737a-frozen,501737a,sign-off (open: bench; coverage; mutants; gatesim),21.0,0.0,8.3,not measured,0,9413.4
signoff-59b2f4c-1ghz,59b2f4c,sign-off,7.5,0.0,1.9,not measured,0,9284.9
signoff-59b2f4c-1ghz-eco,59b2f4c,sign-off,5.4,0.0,1.8,not measured,0,9284.9
frozen-t1,bbb75c2,final (ECO round),18.1,0.0,10.1,120,0,not measured
frozen-t2,bbb75c2,final (ECO round),33.4,0.0,10.0,137,0,9413.9
signoff-65fe76c-frozen,65fe76c,sign-off,42.8,0.0,7.0,not measured,0,9413.8
signoff-65fe76c-eco,fb859c7,sign-off (first at 65fe76c failed frozen),42.8,0.0,6.8,not measured,0,9414.9
release-3bb43e2,3bb43e2,sign-off at the release bars (seven designs),42.8,0.0,7.0,not measured,0,9413.8
