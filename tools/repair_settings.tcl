# timing repair of the layout tool, sourced by the placement, tree and global-route hooks before each repair
# Synthesis of the mended RTL fills the frozen outline to 68%, and at the tool's default price of area the repair
# stopped 34 ps short of the clock (run final-4).  Speed is priced at 10% of area for 1% of period, the ends within
# reach are closed where others miss, and the repair runs at high effort (run try4: +11.9 ps on the closed layout).
set_opt_config -area_per_period 10 -close_reachable 1
set_effort high
