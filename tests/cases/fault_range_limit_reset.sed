# One-line fault in rtl/top/wlr_registers.v: the reset of range 3's limit is
# left out, so RANGE3_LIMIT keeps its value through a core reset. The bench's
# config test must fail in case registers_reset_to_zero.
63s/^\( *\)range_limit\[3\] <= 34'd0;$/\1;/
