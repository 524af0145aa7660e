# One-line fault in rtl/top/wlr_arbiter.v: bit 1 of the granted index reads
# choice[7] where it reads choice[6], so a grant of partition 6 records 4 as
# the last one granted. The bench's logfull test must fail in case
# round_robin_behind_full_log.
42s/choice\[2\] | choice\[3\] | choice\[6\] | choice\[7\]/choice[2] | choice[3] | choice[7] | choice[7]/
