# ---------------------------------------------------------------------------
# settings.tcl : layout settings of foyer_ftu by flow stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------

# Macros, site map, scan and hold figures differ between the configurations and come
# from the file that FLOW_CONFIG names. The constraints are those of FUNC_SDC and
# SHIFT_SDC.
source $::env(FLOW_CONFIG)
set func_sdc  $::env(FUNC_SDC)
set shift_sdc $::env(SHIFT_SDC)

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

set site           asap7sc7p5t
set row_height     0.27
set site_width     0.054
set tap_master     TAPCELL_ASAP7_75t_L
set tie_low        TIELOx1_ASAP7_75t_L

# Weak cells stay out, and sequential cells stay LVT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
              SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set utilization      0.62
set utilization_room 0.05
set aspect_ratio     2.0
set hold_buffer_area 800

# Nominal widths (um) of the zones across one tier; the outline step scales them
set west_zone        20
set east_zone        30
set inner_channel    20

set macro_halo       1.0
set pair_gap         0.216
set channel_density  70
set corridor_height  2.7

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pin_layers_west_east {M4 M6}
set pin_layers_north     {M5 M7}
set pin_layers_south     {M5 M7}
set north_pin_span       120
set south_pin_span       40

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set power_layers  {M8 M9}
set route_bottom  M2
set route_top     M7

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width     0.018
set m5_width       0.12
set m5_pitch       5.4
set m6_width       0.288
set m6_pitch       5.4
set m7_width       0.544
set m7_pitch       10.8
set m8_width       1.6
set m8_pitch       20.0
set m9_width       1.6
set m9_pitch       20.0
set bump_pitch     40.0
set bump_pad       16.0
set bump_pad_points 5

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set tap_distance   25
set place_density  0.60
