# Scan layout of the bad floorplan case: one chain on noc_clk
set case_scan {noc_clk 1}
