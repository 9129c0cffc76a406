# scan flops
# Flops become their scan twins here, before the grid exists, so that placement
# sizes the outline with them. The chains are stitched after global placement.
set_dft_config -clock_mixing no_mix
scan_replace
