# A flip-flop of the slice's clk chain moved onto the ring clock.
set inst [$block findInst app_credit_reg]
set clock_pin [$inst findITerm CLK]
$clock_pin disconnect
$clock_pin connect [$block findNet ring_clk]
