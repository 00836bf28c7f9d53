# refused with: not covered: FAIL func ss: no report
# refused with: func ss: the report has no registers line of clk
# every session stops before its report, as one does on a missing SPEF or a crash
error "stopped before the report"
