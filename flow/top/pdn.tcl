# =============================================================================
# pdn.tcl : top power grid, M9 and M8 mesh down to the rails
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# M9 straps are the supply pins of the top. M5 and the rails stop at the
# macros, and M6 to M9 run over them.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.5
# M6 and M7 straps stand twice as dense as the layers above. With M6 every
# 10.8 um and M7 every 21.6 um, the routed top dropped 2.076% on VDD
# against the top's 2% (run top-power-ir), worst at the tiles' supply
# nodes. The same analysis on the placed top (OpenROAD's drop analysis with
# the M9 straps as sources and each tile at its own 9.888 mW) gave 2.08%
# with that grid and 1.01% with M6 every 5.4 um and M7 every 10.8 um (run
# top-ir-grid).
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 6.0

# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing of the kit's rules, so both connections get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------

# The tile's M5 straps are its supply pins, and the M6 straps of the core
# grid cross them.
define_pdn_grid -name tile -macro -cells ptt_tile -voltage_domains CORE \
  -halo {2 2 2 2}

add_pdn_connect -grid tile -layers {M5 M6}

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------

# The SRAM's supply pins are M4 rails across its width. M5 straps over the
# macro join them to the M6 straps of the core grid.
define_pdn_grid -name bank -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2 2 2 2}

add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5

add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
