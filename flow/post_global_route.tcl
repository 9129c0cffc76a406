# antennas
# Diodes are left out while the route overflows. The repair legalizes every cell
# again after placing them, and in the gaps beside the west stores twelve scan
# flops with enable then found no site (DPL-0036). Jumpers need no site.
repair_antennas -iterations 5 -ratio_margin 30 -jumper_only -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
