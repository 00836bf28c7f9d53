# refused with: func ss: the report has no port registers line of ring_clk
# the func ss report without its port register line of ring_clk
/^func ss ring_clk: [0-9]* port registers, largest offset /d
