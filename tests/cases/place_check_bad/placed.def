VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kladno_ces ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104000 104000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2000 2270 FS DO 1851 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2000 101730 N DO 1851 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_tlb.u_tlb_ram\[0\].u_macro fakeram_256x128 + FIXED ( 2000 10000 ) E ;
    - u_dq.u_dq_ram\[0\].u_macro fakeram7_64x256 + FIXED ( 2000 2000 ) N ;
    - scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 36000 2270 ) FS ;
    - held_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
END COMPONENTS
PINS 5 ;
    - eng_chunk_valid[0] + NET eng_chunk_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 104000 ) S ;
    - eng_chunk_valid[1] + NET eng_chunk_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 0 ) N ;
    - mmu_req_valid + NET mmu_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 104000 50000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 104000 20000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 104000 21000 ) W ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop SI ) + USE SIGNAL ;
    - scan_chain ( scan_flop QN ) ( held_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
