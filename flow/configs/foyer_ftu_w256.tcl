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

# Orientation by index, north tier and south tier. R0 puts the pins to the west and MY
# to the east. The row macros all face east, so that channels 0-1 to 4-5 each take one
# pin edge: with sites 2 and 3 facing each other, channel 2-3 overflowed (run 027). The
# inset banks face each other across channel 5-6, next to the stitch and packer zone.
# The south tier stands upside down (R180, MX), so that the read data pins, which fill
# the lower 37 um of the pin edge, face the band in both tiers.
set macro_orientations {MY MY MY R0 R0 MY R0}
set south_orientations {R180 R180 R180 MX MX R180 MX}

# Columns that the trunk's gates and SRAM taps serve, by index
set macro_columns {laneA {0 1} laneB {2 4} inset {5 6}}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Both lanes of an eye read every row macro of its tier, so every read bit must reach
# both lanes, and nothing in the netlist ties a lane to one part of the tier: free
# placement put lanes in the other eye's tier. The read registers of both lanes are
# therefore placed first, in the three middle channels of the row macros (channel k
# lies between sites k and k+1), so that each read bit travels once to one place, which
# both lanes' registers of that bit share. Lane A's logic gathers west of them and lane
# B's east. Split by lane (A in channels 0-1 and 1-2, B in 2-3 and 3-4) the read words
# crossed site 2 to reach both lanes, and all in channel 2-3 they crowded it (run 027):
# both overflowed on M6 over the macros.
set read_register_pattern  {^g_eye\[(\d)\]\.u_line_buffer\.g_half\[(\d)\]\.word_q\[(\d)\]\[(\d+)\]}
set read_register_channels {1 2 3}
set read_register_half     120
set read_register_fill     0.7

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Over the macros M6 is the only horizontal signal layer, and it carries the tier's
# 240-bit write bus and its read buses. It holds no cell pins, so the global router
# keeps 10% of its tracks in reserve there rather than the 25% of the other layers.
# With 25% the placement of run 027 left 3,985 edges of overflow, nearly all on M6
# over the middle macros, and with 10% 54.
set route_adjustments {M6 0.10}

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

# The ingress region reaches from the west zone to the inset banks: its write side and
# the row slots' state and left neighbour registers stand by the read registers and the
# row control. From a gate in the west zone its spine ran some 400 um east, after the
# trunk's west half, and its far taps came 100 ps later than any other region's (run
# 027). Its gate therefore stands at the centroid of its registers, north of the trunk,
# and a repeater every 100 um along a spine cuts the far taps' wire delay.
set gate_zones          {ingress {core 1}}
set spine_repeater_span 100.0

# The SRAMs' taps aim this far ahead of the registers, for the 50 ps hold of the macro
# inputs (typical-only model)
set sram_lead 30.0

# scan_clk reaches the test clock muxes through two buffers of flow/scan_clock.tcl alone,
# not through placement's port buffer and repair chains. Those stood some 80 ps ahead of
# the core_clk mux, timed early at launch and late at capture for the port budgets in
# shift, which padded every input-fed end for 12 ps more hold than func needs (run 027).
set scan_clock_direct 1

# ---------------------------------------------------------------------------
# ECO stage
# ---------------------------------------------------------------------------

# Margins of the repair on extraction. Over the 1,834 ends that both sign-off and the
# flow count among their 2,000 worst at SS on run 027b, sign-off read setup up to 12.3 ps
# worse than the flow's extraction (an ingress end) and 5.1 ps better on average, so the
# setup margin is 12.5 ps. The hold margin stays the mission configuration's.
set eco_setup_margin 12.5
set eco_hold_margin  13.0

# Hold allowance over the constraints' 8 ps, by group of clock pins. Each is the latest
# clock arrival at FF in the group on sign-off's extraction less the earliest launch, both
# against the flow's extraction, rounded up to 0.5 ps (scripts/extraction_gap.py on run
# 027b, whose ECO stage still took the mission configuration's 7 ps at the ingress and
# packer flops and the inset macros). The free-running flops joined in run 027d, after
# sign-off read 9.87 ps of hold on a scan hop between two of them in run 027c. The
# reg_clk flops joined in run 030, where sign-off read 2.87 ps in shift on the path from
# status_request to its synchronizer against 16.9 ps in the flow: the capture clock
# through the reg_clk mux comes 12.8 to 14.0 ps later on sign-off's extraction. The
# desc_clk flops joined in run 034, after sign-off read +9.01 ps in shift from
# acknowledge to its synchronizer against 22.5 ps in the flow, through the desc_clk mux.
set hold_uncertainty 8.0
set hold_allowance {
    ingress      6.5
    lane0        4.0
    lane1        4.5
    lane2        4.0
    lane3        5.0
    inset        3.5
    packer       6.5
    ungated      5.0
    reg_clk      14.0
    desc_clk     14.0
    line_macros  4.0
    inset_macros 4.5
}

# The groups must hold at least this many clock pins, and the inset banks this many
# macros
set allowance_pins   25000
set inset_macros     4
