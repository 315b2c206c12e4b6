# Clock tree options of laypnr

# laypnr's tree builder takes a bound on skew (-max_skew) and a slew to aim
# at on the register clock pins (-max_slew), for which the stock scripts have
# no variables, so the options go in through CTS_ARGS. That replaces the stock
# options, which are therefore repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
