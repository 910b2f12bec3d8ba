# Router settings without an OpenROAD command

# Buffer against crosstalk only where the level's settings ask for it
set_signoff_parts -noise_cures $::crosstalk_repair
