# clock tree: skew bounded, and the latency asked of the macros' clock pins
# built as skew in the tree
PNR_CTS_OPTIONS := -max_skew 25 -latency_as_skew
