# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal2 runs east to west over the whole block and carries the chip's taps. TopMetal1 serves the top's
# own regions, and the notch's blockages keep every strap out of the decoder's corner.
# With 10 um TopMetal2 and 6 um TopMetal1 straps, the flow's analysis of run T2 read 1.07% of drop on VSS
# against the top's share of 0.7%, most of it along TopMetal2 from the five taps a rail, so the straps are
# 18 um (60% of the layer) and 10 um wide. The straps' lower edges stay where the taps are.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 60.0 -spacing 20.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 18.0 -pitch 60.0 -spacing 12.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# their TopMetal1 straps are their supply pins, joined to TopMetal2 where the two cross
define_pdn_grid -name partition -macro -cells sic_carrier -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# scheduler tables
define_pdn_grid -name table -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid table -layer Metal5 -width 2.0 -pitch 15.0 -spacing 5.5 -offset 2.0
add_pdn_connect -grid table -layers {Metal4 Metal5}
add_pdn_connect -grid table -layers {Metal5 TopMetal1}
