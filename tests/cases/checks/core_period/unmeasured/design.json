{"case": "a test case of the core period check, with the workload run at the grade's PLL_CONFIG",
 "bench": {"plusargs": ["+test=workload +pll_config=0032", "+test=intra +pll_config=0032"]}}
