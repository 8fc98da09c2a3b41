# Floorplan hook: no crosstalk buffers on the nets of hardened blocks
set_signoff_parts -noise_cures 0
