base	func	all	12.34	0.00	0
base	func	fab_clk	310.20	0.00	0
base	func	noc_clk	12.34	0.00	0
# noc_router base func at SS, hand-made case
base	shift	all	4012.50	0.00	0
base	shift	fab_clk	4100.00	0.00	0
base	shift	noc_clk	4012.50	0.00	0
# noc_router base shift at SS, hand-made case
eco	func	all	12.33	0.00	0
eco	func	fab_clk	310.20	0.00	0
eco	func	noc_clk	12.33	0.00	0
# noc_router eco func at SS, hand-made case
eco	shift	all	4012.50	0.00	0
eco	shift	fab_clk	4100.00	0.00	0
eco	shift	noc_clk	4012.50	0.00	0
# noc_router eco shift at SS, hand-made case
