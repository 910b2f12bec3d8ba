# Router settings without an OpenROAD command

# Buffer against crosstalk only where the level's settings ask for it
set_signoff_parts -noise_cures $::crosstalk_repair

# Let the tree builder copy integrated clock gates where the level's settings ask for it
set ::clock_tree_options {}
if {[info exists ::clock_gate_copies] && $::clock_gate_copies} {
  set ::clock_tree_options {-clone_clock_gates}
}
