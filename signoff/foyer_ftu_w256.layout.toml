# ---------------------------------------------------------------------------
# foyer_ftu_w256.layout.toml : sign-off settings of the wide-memory derivative
# ---------------------------------------------------------------------------

# The derivative has a database of its own, signed off at the mission grade.
design = "designs/foyer_ftu_w256.json"

[files]
synth = "build/w256/flow/synth.v"
def   = "build/w256/backend/final.def"
gds   = "build/w256/backend/foyer_ftu.gds"

[[macro]]
name = "fakeram7_256x256"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, scan_mode = 0 }
stage  = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after synthesis"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]",
    "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]",
    "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "ing_data[120]", "ing_data[121]",
    "ing_data[122]", "ing_data[123]", "ing_data[124]", "ing_data[125]", "ing_data[126]", "ing_data[127]",
    "ing_data[248]", "ing_data[249]", "ing_data[250]", "ing_data[251]", "ing_data[252]", "ing_data[253]",
    "ing_data[254]", "ing_data[255]", "reg_addr[0]", "reg_addr[1]", "reg_wdata[12]", "reg_wdata[13]",
    "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
    "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
    "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "reserved descriptor bits, pad bits of each 128-bit pixel word, the byte offset of a 32-bit register and register bits above the widest field are ignored by the interface"

# ---------------------------------------------------------------------------
# Registers that synthesis re-encodes
# ---------------------------------------------------------------------------

[[retimed]]
registers = ["g_lane[*].u_lane.weighted_sum*", "g_lane[*].u_lane.weighted_carry*", "g_lane[*].u_lane.pixel_out*",
             "g_lane[*].u_stitch.blend_sum*", "g_lane[*].u_stitch.blend_carry*", "g_lane[*].u_stitch.pixel*",
             "u_packer.crc*", "u_packer.term*",
             "u_row_control.read_slots*", "u_row_control.slot_mask*", "u_row_control.read_select*",
             "g_eye[*].u_line_buffer.slot_valid*"]
reason = "synthesis re-encodes the carry-save pairs of the lane and stitch stages and merges the one-hot slot selects, so their registers have no one-to-one partner; the packer's CRC and term registers keep their partners, but their next states are parities of up to 69 bits that synthesis rebuilds as XOR trees, which the register match leaves to random cycles. make equivalence proves the final netlist against the RTL with registers free, and the packer's CRC and term next states register by register"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.u_sync.stage"]
modes  = ["func"]
reason = "outside reset pin, taken in by the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["desc_rst_n"]
to     = ["u_desc_reset_sync.u_sync.stage"]
modes  = ["func"]
reason = "outside reset pin, taken in by the desc_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset_sync.u_sync.stage"]
modes  = ["func"]
reason = "outside reset pin, taken in by the reg_clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_descriptor.request", "u_descriptor.acknowledge",
          "u_registers.config_request", "u_registers.config_acknowledge",
          "u_registers.read_request", "u_registers.read_acknowledge",
          "u_registers.status_request", "u_registers.status_acknowledge",
          "u_registers.frame_request", "u_registers.frame_acknowledge",
          "u_registers.core_settling"]
reason = "four-phase handshake levels and the core reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_descriptor.hold_data"]
reason = "descriptor held stable on the desc_clk side from request until acknowledge; the core takes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.config_hold"]
reason = "configuration set held stable during its handshake; the core loads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.read_index", "u_registers.read_hold"]
reason = "read address and read data held stable during the read handshake; each side loads them only after the synchronized request or acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.status_hold"]
reason = "status events held stable during their handshake; the register side loads them only after the synchronized request"

# ---------------------------------------------------------------------------
# Generated views
# ---------------------------------------------------------------------------

# The committed models and abstract are those of the last hand-off (make views)
[[rebuilt]]
committed = "views/w256/foyer_ftu_*.lib"
built     = "build/w256/handoff/foyer_ftu_*.lib"

[[rebuilt]]
committed = "views/w256/foyer_ftu.lef"
built     = "build/w256/handoff/foyer_ftu.lef"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Bump sites on the M9 straps, 40 um apart on each rail, each fed at five points along the
# 16 um of strap under its pad. Generated: flow/pdn.tcl writes this table to
# build/w256/flow/power_sources.toml, and make check-bumps holds the two equal.
[power]
sources.VDD = [
    ["M9", 15.000, 22.000], ["M9", 15.000, 26.000], ["M9", 15.000, 30.000], ["M9", 15.000, 34.000],
    ["M9", 15.000, 38.000], ["M9", 15.000, 62.000], ["M9", 15.000, 66.000], ["M9", 15.000, 70.000],
    ["M9", 15.000, 74.000], ["M9", 15.000, 78.000], ["M9", 15.000, 102.000], ["M9", 15.000, 106.000],
    ["M9", 15.000, 110.000], ["M9", 15.000, 114.000], ["M9", 15.000, 118.000], ["M9", 15.000, 142.000],
    ["M9", 15.000, 146.000], ["M9", 15.000, 150.000], ["M9", 15.000, 154.000], ["M9", 15.000, 158.000],
    ["M9", 15.000, 182.000], ["M9", 15.000, 186.000], ["M9", 15.000, 190.000], ["M9", 15.000, 194.000],
    ["M9", 15.000, 198.000], ["M9", 55.000, 22.000], ["M9", 55.000, 26.000], ["M9", 55.000, 30.000],
    ["M9", 55.000, 34.000], ["M9", 55.000, 38.000], ["M9", 55.000, 62.000], ["M9", 55.000, 66.000],
    ["M9", 55.000, 70.000], ["M9", 55.000, 74.000], ["M9", 55.000, 78.000], ["M9", 55.000, 102.000],
    ["M9", 55.000, 106.000], ["M9", 55.000, 110.000], ["M9", 55.000, 114.000], ["M9", 55.000, 118.000],
    ["M9", 55.000, 142.000], ["M9", 55.000, 146.000], ["M9", 55.000, 150.000], ["M9", 55.000, 154.000],
    ["M9", 55.000, 158.000], ["M9", 55.000, 182.000], ["M9", 55.000, 186.000], ["M9", 55.000, 190.000],
    ["M9", 55.000, 194.000], ["M9", 55.000, 198.000], ["M9", 95.000, 22.000], ["M9", 95.000, 26.000],
    ["M9", 95.000, 30.000], ["M9", 95.000, 34.000], ["M9", 95.000, 38.000], ["M9", 95.000, 62.000],
    ["M9", 95.000, 66.000], ["M9", 95.000, 70.000], ["M9", 95.000, 74.000], ["M9", 95.000, 78.000],
    ["M9", 95.000, 102.000], ["M9", 95.000, 106.000], ["M9", 95.000, 110.000], ["M9", 95.000, 114.000],
    ["M9", 95.000, 118.000], ["M9", 95.000, 142.000], ["M9", 95.000, 146.000], ["M9", 95.000, 150.000],
    ["M9", 95.000, 154.000], ["M9", 95.000, 158.000], ["M9", 95.000, 182.000], ["M9", 95.000, 186.000],
    ["M9", 95.000, 190.000], ["M9", 95.000, 194.000], ["M9", 95.000, 198.000], ["M9", 135.000, 22.000],
    ["M9", 135.000, 26.000], ["M9", 135.000, 30.000], ["M9", 135.000, 34.000], ["M9", 135.000, 38.000],
    ["M9", 135.000, 62.000], ["M9", 135.000, 66.000], ["M9", 135.000, 70.000], ["M9", 135.000, 74.000],
    ["M9", 135.000, 78.000], ["M9", 135.000, 102.000], ["M9", 135.000, 106.000], ["M9", 135.000, 110.000],
    ["M9", 135.000, 114.000], ["M9", 135.000, 118.000], ["M9", 135.000, 142.000], ["M9", 135.000, 146.000],
    ["M9", 135.000, 150.000], ["M9", 135.000, 154.000], ["M9", 135.000, 158.000], ["M9", 135.000, 182.000],
    ["M9", 135.000, 186.000], ["M9", 135.000, 190.000], ["M9", 135.000, 194.000], ["M9", 135.000, 198.000],
    ["M9", 175.000, 22.000], ["M9", 175.000, 26.000], ["M9", 175.000, 30.000], ["M9", 175.000, 34.000],
    ["M9", 175.000, 38.000], ["M9", 175.000, 62.000], ["M9", 175.000, 66.000], ["M9", 175.000, 70.000],
    ["M9", 175.000, 74.000], ["M9", 175.000, 78.000], ["M9", 175.000, 102.000], ["M9", 175.000, 106.000],
    ["M9", 175.000, 110.000], ["M9", 175.000, 114.000], ["M9", 175.000, 118.000], ["M9", 175.000, 142.000],
    ["M9", 175.000, 146.000], ["M9", 175.000, 150.000], ["M9", 175.000, 154.000], ["M9", 175.000, 158.000],
    ["M9", 175.000, 182.000], ["M9", 175.000, 186.000], ["M9", 175.000, 190.000], ["M9", 175.000, 194.000],
    ["M9", 175.000, 198.000], ["M9", 215.000, 22.000], ["M9", 215.000, 26.000], ["M9", 215.000, 30.000],
    ["M9", 215.000, 34.000], ["M9", 215.000, 38.000], ["M9", 215.000, 62.000], ["M9", 215.000, 66.000],
    ["M9", 215.000, 70.000], ["M9", 215.000, 74.000], ["M9", 215.000, 78.000], ["M9", 215.000, 102.000],
    ["M9", 215.000, 106.000], ["M9", 215.000, 110.000], ["M9", 215.000, 114.000], ["M9", 215.000, 118.000],
    ["M9", 215.000, 142.000], ["M9", 215.000, 146.000], ["M9", 215.000, 150.000], ["M9", 215.000, 154.000],
    ["M9", 215.000, 158.000], ["M9", 215.000, 182.000], ["M9", 215.000, 186.000], ["M9", 215.000, 190.000],
    ["M9", 215.000, 194.000], ["M9", 215.000, 198.000], ["M9", 255.000, 22.000], ["M9", 255.000, 26.000],
    ["M9", 255.000, 30.000], ["M9", 255.000, 34.000], ["M9", 255.000, 38.000], ["M9", 255.000, 62.000],
    ["M9", 255.000, 66.000], ["M9", 255.000, 70.000], ["M9", 255.000, 74.000], ["M9", 255.000, 78.000],
    ["M9", 255.000, 102.000], ["M9", 255.000, 106.000], ["M9", 255.000, 110.000], ["M9", 255.000, 114.000],
    ["M9", 255.000, 118.000], ["M9", 255.000, 142.000], ["M9", 255.000, 146.000], ["M9", 255.000, 150.000],
    ["M9", 255.000, 154.000], ["M9", 255.000, 158.000], ["M9", 255.000, 182.000], ["M9", 255.000, 186.000],
    ["M9", 255.000, 190.000], ["M9", 255.000, 194.000], ["M9", 255.000, 198.000], ["M9", 295.000, 22.000],
    ["M9", 295.000, 26.000], ["M9", 295.000, 30.000], ["M9", 295.000, 34.000], ["M9", 295.000, 38.000],
    ["M9", 295.000, 62.000], ["M9", 295.000, 66.000], ["M9", 295.000, 70.000], ["M9", 295.000, 74.000],
    ["M9", 295.000, 78.000], ["M9", 295.000, 102.000], ["M9", 295.000, 106.000], ["M9", 295.000, 110.000],
    ["M9", 295.000, 114.000], ["M9", 295.000, 118.000], ["M9", 295.000, 142.000], ["M9", 295.000, 146.000],
    ["M9", 295.000, 150.000], ["M9", 295.000, 154.000], ["M9", 295.000, 158.000], ["M9", 295.000, 182.000],
    ["M9", 295.000, 186.000], ["M9", 295.000, 190.000], ["M9", 295.000, 194.000], ["M9", 295.000, 198.000],
    ["M9", 335.000, 22.000], ["M9", 335.000, 26.000], ["M9", 335.000, 30.000], ["M9", 335.000, 34.000],
    ["M9", 335.000, 38.000], ["M9", 335.000, 62.000], ["M9", 335.000, 66.000], ["M9", 335.000, 70.000],
    ["M9", 335.000, 74.000], ["M9", 335.000, 78.000], ["M9", 335.000, 102.000], ["M9", 335.000, 106.000],
    ["M9", 335.000, 110.000], ["M9", 335.000, 114.000], ["M9", 335.000, 118.000], ["M9", 335.000, 142.000],
    ["M9", 335.000, 146.000], ["M9", 335.000, 150.000], ["M9", 335.000, 154.000], ["M9", 335.000, 158.000],
    ["M9", 335.000, 182.000], ["M9", 335.000, 186.000], ["M9", 335.000, 190.000], ["M9", 335.000, 194.000],
    ["M9", 335.000, 198.000], ["M9", 375.000, 22.000], ["M9", 375.000, 26.000], ["M9", 375.000, 30.000],
    ["M9", 375.000, 34.000], ["M9", 375.000, 38.000], ["M9", 375.000, 62.000], ["M9", 375.000, 66.000],
    ["M9", 375.000, 70.000], ["M9", 375.000, 74.000], ["M9", 375.000, 78.000], ["M9", 375.000, 102.000],
    ["M9", 375.000, 106.000], ["M9", 375.000, 110.000], ["M9", 375.000, 114.000], ["M9", 375.000, 118.000],
    ["M9", 375.000, 142.000], ["M9", 375.000, 146.000], ["M9", 375.000, 150.000], ["M9", 375.000, 154.000],
    ["M9", 375.000, 158.000], ["M9", 375.000, 182.000], ["M9", 375.000, 186.000], ["M9", 375.000, 190.000],
    ["M9", 375.000, 194.000], ["M9", 375.000, 198.000], ["M9", 415.000, 22.000], ["M9", 415.000, 26.000],
    ["M9", 415.000, 30.000], ["M9", 415.000, 34.000], ["M9", 415.000, 38.000], ["M9", 415.000, 62.000],
    ["M9", 415.000, 66.000], ["M9", 415.000, 70.000], ["M9", 415.000, 74.000], ["M9", 415.000, 78.000],
    ["M9", 415.000, 102.000], ["M9", 415.000, 106.000], ["M9", 415.000, 110.000], ["M9", 415.000, 114.000],
    ["M9", 415.000, 118.000], ["M9", 415.000, 142.000], ["M9", 415.000, 146.000], ["M9", 415.000, 150.000],
    ["M9", 415.000, 154.000], ["M9", 415.000, 158.000], ["M9", 415.000, 182.000], ["M9", 415.000, 186.000],
    ["M9", 415.000, 190.000], ["M9", 415.000, 194.000], ["M9", 415.000, 198.000],
]
sources.VSS = [
    ["M9", 5.000, 2.000], ["M9", 5.000, 6.000], ["M9", 5.000, 10.000], ["M9", 5.000, 14.000],
    ["M9", 5.000, 18.000], ["M9", 5.000, 42.000], ["M9", 5.000, 46.000], ["M9", 5.000, 50.000],
    ["M9", 5.000, 54.000], ["M9", 5.000, 58.000], ["M9", 5.000, 82.000], ["M9", 5.000, 86.000],
    ["M9", 5.000, 90.000], ["M9", 5.000, 94.000], ["M9", 5.000, 98.000], ["M9", 5.000, 122.000],
    ["M9", 5.000, 126.000], ["M9", 5.000, 130.000], ["M9", 5.000, 134.000], ["M9", 5.000, 138.000],
    ["M9", 5.000, 162.000], ["M9", 5.000, 166.000], ["M9", 5.000, 170.000], ["M9", 5.000, 174.000],
    ["M9", 5.000, 178.000], ["M9", 5.000, 202.000], ["M9", 5.000, 206.000], ["M9", 5.000, 210.000],
    ["M9", 45.000, 2.000], ["M9", 45.000, 6.000], ["M9", 45.000, 10.000], ["M9", 45.000, 14.000],
    ["M9", 45.000, 18.000], ["M9", 45.000, 42.000], ["M9", 45.000, 46.000], ["M9", 45.000, 50.000],
    ["M9", 45.000, 54.000], ["M9", 45.000, 58.000], ["M9", 45.000, 82.000], ["M9", 45.000, 86.000],
    ["M9", 45.000, 90.000], ["M9", 45.000, 94.000], ["M9", 45.000, 98.000], ["M9", 45.000, 122.000],
    ["M9", 45.000, 126.000], ["M9", 45.000, 130.000], ["M9", 45.000, 134.000], ["M9", 45.000, 138.000],
    ["M9", 45.000, 162.000], ["M9", 45.000, 166.000], ["M9", 45.000, 170.000], ["M9", 45.000, 174.000],
    ["M9", 45.000, 178.000], ["M9", 45.000, 202.000], ["M9", 45.000, 206.000], ["M9", 45.000, 210.000],
    ["M9", 85.000, 2.000], ["M9", 85.000, 6.000], ["M9", 85.000, 10.000], ["M9", 85.000, 14.000],
    ["M9", 85.000, 18.000], ["M9", 85.000, 42.000], ["M9", 85.000, 46.000], ["M9", 85.000, 50.000],
    ["M9", 85.000, 54.000], ["M9", 85.000, 58.000], ["M9", 85.000, 82.000], ["M9", 85.000, 86.000],
    ["M9", 85.000, 90.000], ["M9", 85.000, 94.000], ["M9", 85.000, 98.000], ["M9", 85.000, 122.000],
    ["M9", 85.000, 126.000], ["M9", 85.000, 130.000], ["M9", 85.000, 134.000], ["M9", 85.000, 138.000],
    ["M9", 85.000, 162.000], ["M9", 85.000, 166.000], ["M9", 85.000, 170.000], ["M9", 85.000, 174.000],
    ["M9", 85.000, 178.000], ["M9", 85.000, 202.000], ["M9", 85.000, 206.000], ["M9", 85.000, 210.000],
    ["M9", 125.000, 2.000], ["M9", 125.000, 6.000], ["M9", 125.000, 10.000], ["M9", 125.000, 14.000],
    ["M9", 125.000, 18.000], ["M9", 125.000, 42.000], ["M9", 125.000, 46.000], ["M9", 125.000, 50.000],
    ["M9", 125.000, 54.000], ["M9", 125.000, 58.000], ["M9", 125.000, 82.000], ["M9", 125.000, 86.000],
    ["M9", 125.000, 90.000], ["M9", 125.000, 94.000], ["M9", 125.000, 98.000], ["M9", 125.000, 122.000],
    ["M9", 125.000, 126.000], ["M9", 125.000, 130.000], ["M9", 125.000, 134.000], ["M9", 125.000, 138.000],
    ["M9", 125.000, 162.000], ["M9", 125.000, 166.000], ["M9", 125.000, 170.000], ["M9", 125.000, 174.000],
    ["M9", 125.000, 178.000], ["M9", 125.000, 202.000], ["M9", 125.000, 206.000], ["M9", 125.000, 210.000],
    ["M9", 165.000, 2.000], ["M9", 165.000, 6.000], ["M9", 165.000, 10.000], ["M9", 165.000, 14.000],
    ["M9", 165.000, 18.000], ["M9", 165.000, 42.000], ["M9", 165.000, 46.000], ["M9", 165.000, 50.000],
    ["M9", 165.000, 54.000], ["M9", 165.000, 58.000], ["M9", 165.000, 82.000], ["M9", 165.000, 86.000],
    ["M9", 165.000, 90.000], ["M9", 165.000, 94.000], ["M9", 165.000, 98.000], ["M9", 165.000, 122.000],
    ["M9", 165.000, 126.000], ["M9", 165.000, 130.000], ["M9", 165.000, 134.000], ["M9", 165.000, 138.000],
    ["M9", 165.000, 162.000], ["M9", 165.000, 166.000], ["M9", 165.000, 170.000], ["M9", 165.000, 174.000],
    ["M9", 165.000, 178.000], ["M9", 165.000, 202.000], ["M9", 165.000, 206.000], ["M9", 165.000, 210.000],
    ["M9", 205.000, 2.000], ["M9", 205.000, 6.000], ["M9", 205.000, 10.000], ["M9", 205.000, 14.000],
    ["M9", 205.000, 18.000], ["M9", 205.000, 42.000], ["M9", 205.000, 46.000], ["M9", 205.000, 50.000],
    ["M9", 205.000, 54.000], ["M9", 205.000, 58.000], ["M9", 205.000, 82.000], ["M9", 205.000, 86.000],
    ["M9", 205.000, 90.000], ["M9", 205.000, 94.000], ["M9", 205.000, 98.000], ["M9", 205.000, 122.000],
    ["M9", 205.000, 126.000], ["M9", 205.000, 130.000], ["M9", 205.000, 134.000], ["M9", 205.000, 138.000],
    ["M9", 205.000, 162.000], ["M9", 205.000, 166.000], ["M9", 205.000, 170.000], ["M9", 205.000, 174.000],
    ["M9", 205.000, 178.000], ["M9", 205.000, 202.000], ["M9", 205.000, 206.000], ["M9", 205.000, 210.000],
    ["M9", 245.000, 2.000], ["M9", 245.000, 6.000], ["M9", 245.000, 10.000], ["M9", 245.000, 14.000],
    ["M9", 245.000, 18.000], ["M9", 245.000, 42.000], ["M9", 245.000, 46.000], ["M9", 245.000, 50.000],
    ["M9", 245.000, 54.000], ["M9", 245.000, 58.000], ["M9", 245.000, 82.000], ["M9", 245.000, 86.000],
    ["M9", 245.000, 90.000], ["M9", 245.000, 94.000], ["M9", 245.000, 98.000], ["M9", 245.000, 122.000],
    ["M9", 245.000, 126.000], ["M9", 245.000, 130.000], ["M9", 245.000, 134.000], ["M9", 245.000, 138.000],
    ["M9", 245.000, 162.000], ["M9", 245.000, 166.000], ["M9", 245.000, 170.000], ["M9", 245.000, 174.000],
    ["M9", 245.000, 178.000], ["M9", 245.000, 202.000], ["M9", 245.000, 206.000], ["M9", 245.000, 210.000],
    ["M9", 285.000, 2.000], ["M9", 285.000, 6.000], ["M9", 285.000, 10.000], ["M9", 285.000, 14.000],
    ["M9", 285.000, 18.000], ["M9", 285.000, 42.000], ["M9", 285.000, 46.000], ["M9", 285.000, 50.000],
    ["M9", 285.000, 54.000], ["M9", 285.000, 58.000], ["M9", 285.000, 82.000], ["M9", 285.000, 86.000],
    ["M9", 285.000, 90.000], ["M9", 285.000, 94.000], ["M9", 285.000, 98.000], ["M9", 285.000, 122.000],
    ["M9", 285.000, 126.000], ["M9", 285.000, 130.000], ["M9", 285.000, 134.000], ["M9", 285.000, 138.000],
    ["M9", 285.000, 162.000], ["M9", 285.000, 166.000], ["M9", 285.000, 170.000], ["M9", 285.000, 174.000],
    ["M9", 285.000, 178.000], ["M9", 285.000, 202.000], ["M9", 285.000, 206.000], ["M9", 285.000, 210.000],
    ["M9", 325.000, 2.000], ["M9", 325.000, 6.000], ["M9", 325.000, 10.000], ["M9", 325.000, 14.000],
    ["M9", 325.000, 18.000], ["M9", 325.000, 42.000], ["M9", 325.000, 46.000], ["M9", 325.000, 50.000],
    ["M9", 325.000, 54.000], ["M9", 325.000, 58.000], ["M9", 325.000, 82.000], ["M9", 325.000, 86.000],
    ["M9", 325.000, 90.000], ["M9", 325.000, 94.000], ["M9", 325.000, 98.000], ["M9", 325.000, 122.000],
    ["M9", 325.000, 126.000], ["M9", 325.000, 130.000], ["M9", 325.000, 134.000], ["M9", 325.000, 138.000],
    ["M9", 325.000, 162.000], ["M9", 325.000, 166.000], ["M9", 325.000, 170.000], ["M9", 325.000, 174.000],
    ["M9", 325.000, 178.000], ["M9", 325.000, 202.000], ["M9", 325.000, 206.000], ["M9", 325.000, 210.000],
    ["M9", 365.000, 2.000], ["M9", 365.000, 6.000], ["M9", 365.000, 10.000], ["M9", 365.000, 14.000],
    ["M9", 365.000, 18.000], ["M9", 365.000, 42.000], ["M9", 365.000, 46.000], ["M9", 365.000, 50.000],
    ["M9", 365.000, 54.000], ["M9", 365.000, 58.000], ["M9", 365.000, 82.000], ["M9", 365.000, 86.000],
    ["M9", 365.000, 90.000], ["M9", 365.000, 94.000], ["M9", 365.000, 98.000], ["M9", 365.000, 122.000],
    ["M9", 365.000, 126.000], ["M9", 365.000, 130.000], ["M9", 365.000, 134.000], ["M9", 365.000, 138.000],
    ["M9", 365.000, 162.000], ["M9", 365.000, 166.000], ["M9", 365.000, 170.000], ["M9", 365.000, 174.000],
    ["M9", 365.000, 178.000], ["M9", 365.000, 202.000], ["M9", 365.000, 206.000], ["M9", 365.000, 210.000],
    ["M9", 405.000, 2.000], ["M9", 405.000, 6.000], ["M9", 405.000, 10.000], ["M9", 405.000, 14.000],
    ["M9", 405.000, 18.000], ["M9", 405.000, 42.000], ["M9", 405.000, 46.000], ["M9", 405.000, 50.000],
    ["M9", 405.000, 54.000], ["M9", 405.000, 58.000], ["M9", 405.000, 82.000], ["M9", 405.000, 86.000],
    ["M9", 405.000, 90.000], ["M9", 405.000, 94.000], ["M9", 405.000, 98.000], ["M9", 405.000, 122.000],
    ["M9", 405.000, 126.000], ["M9", 405.000, 130.000], ["M9", 405.000, 134.000], ["M9", 405.000, 138.000],
    ["M9", 405.000, 162.000], ["M9", 405.000, 166.000], ["M9", 405.000, 170.000], ["M9", 405.000, 174.000],
    ["M9", 405.000, 178.000], ["M9", 405.000, 202.000], ["M9", 405.000, 206.000], ["M9", 405.000, 210.000],
]
