# the framer's pending credit counters lose their reset value
/^ *pending_q <= {8{COUNT_BITS'(DEPTH)}};$/d
