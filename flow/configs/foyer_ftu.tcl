# ---------------------------------------------------------------------------
# foyer_ftu.tcl : mission configuration, 28 narrow SRAM macros
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Views are given from the platform folder
set macro_master    fakeram_256x128
set macro_lef       lef/fakeram_256x128.lef
set macro_liberty   lib/NLDM/fakeram_256x128.lib
set macro_verilog   verilog/fakeram_256x128.v
set macro_count     28

# ---------------------------------------------------------------------------
# Site map
# ---------------------------------------------------------------------------

# Seven sites a tier, each a back-to-back pair. A macro's index along its tier, west to
# east, is the base of its buffer plus each generate index times its weight: lane A's
# line buffer (0 to 4), lane B's (5 to 9), then the inset banks (10 to 13).
set site_macros       2
set line_buffer_index {0 g_half 5 g_slot 1}
set inset_index       {10 g_bank 2 g_part 1}

# Orientation by index: R0 puts the pins to the west, MY to the east, so every inner
# channel faces the pin edges of two macros
set macro_orientations {R0 MY R0 MY R0 MY R0 MY R0 MY R0 MY R0 MY}

# Columns that the trunk's gates and SRAM taps serve, by index
set macro_columns {laneA {0 4} laneB {5 9} inset {10 13}}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The outline follows the synthesized cell area (flow/outline.py); it was fixed at
# 427.14 x 213.57 um at RTL freeze.

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chains per clock domain, in the order of the scan ports (scan_in[0] first)
set scan_chains    {core_clk 14 desc_clk 1 reg_clk 1}

# core_clk regions in the order that the chains pass them, latest clock first (mean
# arrival at FF in the clock report of release 1.0)
set scan_regions   {core_clk {ingress lane2 packer inset lane0 lane1 lane3 ungated}}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The SRAMs' taps aim this far ahead of the registers. It gives the 50 ps hold of the
# macro inputs (typical-only model) a head start that hold cells paid for before, and
# the write paths had at least 80 ps of setup to spare at SS in run 018.
set sram_lead 30.0

# ---------------------------------------------------------------------------
# ECO stage
# ---------------------------------------------------------------------------

# Margins of the repair on extraction. They cover what sign-off's extraction reads on
# top: up to 10 ps more on the long scan_clk wires to the test clock muxes, and about
# 3 ps on setup at 667 ps (run 025). At 18 ps of setup margin the hold repair left ends
# under its margin where padding would have cost setup, so the setup margin is 14 ps.
set eco_setup_margin 14.0
set eco_hold_margin  13.0

# Hold allowance over the constraints' 8 ps, by group of clock pins
# Sign-off's extraction puts the flops at the ends of the trunk later at FF than the
# flow's does, up to 6.2 ps behind the ingress gate and 3.4 ps behind the packer gate
# (run 021). It read 5.8 ps of hold from the ungated taps into the ingress region
# where the repair had padded to 13 ps. Measured again at 667 ps (run 025,
# scripts/extraction_gap.py), clock arrivals alone give 6.3 ps behind the ingress gate
# and 3.3 ps behind the packer gate, and the ingress paths near the worst lose up to
# 7.4 ps with their faster data. The inset macros' clock pins come out up to 4.2 ps
# later in sign-off's extraction, and their write data 2 ps earlier, which took an
# inset write-data path from 14.0 ps here to 7.8 ps in sign-off at 667 ps (run 025).
# All three groups get 7 ps.
set hold_uncertainty 8.0
set hold_allowance   {ingress 7.0 packer 7.0 inset_macros 7.0}

# The groups must hold at least this many clock pins, and the inset banks this many
# macros
set allowance_pins   2000
set inset_macros     8
