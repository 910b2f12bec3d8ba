# Release 1.3 goals that the sign-off command does not report, checked by
# scripts/release_goals.py at the end of make signoff. Release 1.2 (run 019) is
# the baseline, and no goal gives away margin against it.

# The top's goal is 1,000 under the 34,000 aim, because the repair trace finds
# over 4,000 setup-repair repeaters on broadcast and write-back nets that had no
# failing end behind them
[cells]
top_routed_max = 32999
block_placed_max = 255000

[flat_timing]
setup_ss_min_ps = { func = 22.4, capture = 22.4 }
hold_ff_min_ps = { func = 7.2, shift = 7.2, capture = 7.2 }

[clock_tree]
insertion_ss_max_ps = { func = 550.8, capture = 550.8 }
skew_ss_max_ps = { func = 69.4, capture = 69.4 }

# Summed drop of the tile and the top at 1.25 times the power, in percent of 0.7 V
[drop]
functional = { VDD = 1.310, VSS = 1.208 }
shift = { VDD = 0.537, VSS = 0.516 }

# Goals missed in three or more attempts, with their cause
[pending]
"flat skew func SS (ps)" = "an issue lane's gate clocks registers along the whole spine, and its far branch arrives last (70.1 ps after run 023); copies of the gates met the goal but left the routed top's equivalence undecided"
"flat skew capture SS (ps)" = "as func"
