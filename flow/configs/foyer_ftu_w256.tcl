# ---------------------------------------------------------------------------
# foyer_ftu_w256.tcl : wide-memory derivative, 14 wide SRAM macros
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Views are given from the platform folder
set macro_master    fakeram7_256x256
set macro_lef       lef/fakeram7_256x256.lef
set macro_liberty   lib/NLDM/fakeram7_256x256.lib
set macro_verilog   verilog/fakeram7_256x256.v
set macro_count     14

# ---------------------------------------------------------------------------
# Site map
# ---------------------------------------------------------------------------

# Seven sites a tier, one wide macro on each, where the mission configuration stands a
# back-to-back pair. Index along the tier, west to east: the five row slots of the line
# buffer (0 to 4), then the two inset banks (5 and 6).
set site_macros       1
set line_buffer_index {0 g_slot 1}
set inset_index       {5 g_bank 1}

# Orientation by index: R0 puts the pins to the west, MY to the east
set macro_orientations {MY R0 MY R0 MY R0 MY}

# Columns that the trunk's gates and SRAM taps serve, by index
set macro_columns {laneA {0 2} laneB {3 4} inset {5 6}}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The outline is the mission configuration's, fixed at RTL freeze, so that the block
# drops into the same place between the same neighbours
set outline_width  427.140
set outline_height 213.570

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chains per clock domain, in the order of the scan ports (scan_in[0] first)
set scan_chains    {core_clk 14 desc_clk 1 reg_clk 1}

# core_clk regions in the order that the chains pass them, latest clock first
set scan_regions   {core_clk {ingress lane2 packer inset lane0 lane1 lane3 ungated}}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The SRAMs' taps aim this far ahead of the registers, for the 50 ps hold of the macro
# inputs (typical-only model)
set sram_lead 30.0

# ---------------------------------------------------------------------------
# ECO stage
# ---------------------------------------------------------------------------

# Margins of the repair on extraction, the mission configuration's until measured on
# this database
set eco_setup_margin 14.0
set eco_hold_margin  13.0

# Hold allowance over the constraints' 8 ps, by group of clock pins, the mission
# configuration's until measured on this database
set hold_uncertainty 8.0
set hold_allowance   {ingress 7.0 packer 7.0 inset_macros 7.0}

# The groups must hold at least this many clock pins, and the inset banks this many
# macros
set allowance_pins   2000
set inset_macros     4
