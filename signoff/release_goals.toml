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

# Block power at the workload from the top's sign-off report (figure power_mw), 3%
# below release 1.2's 116.36 mW
[power]
block_mw_max = 112.8

# Goals missed in three or more attempts, with their cause
[pending]
"block power at the workload (mW)" = "116.42 mW in run 023 after five attempts (runs 021 and 023: repeater recovery, the router's power recovery, sparser tile clock leaves, double-spaced spine nets, a Vt bound); by group, 10.86 mW of the top's 12.48 mW of repeaters switch the spine's wires, the registers' clock pins draw most of the rest, and leakage is 0.02% of the power, so swapping every LVT and SLVT cell to RVT would save at most about 2.4 mW of the 3.7 mW needed"
