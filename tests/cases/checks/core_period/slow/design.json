{"case": "a test case of the core period check, with the workload run at the former grade's PLL_CONFIG",
 "bench": {"plusargs": ["+test=workload +pll_config=002D", "+test=intra +pll_config=002D"]}}
