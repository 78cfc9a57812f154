# ---------------------------------------------------------------------------
# frame_irq.eco : cell patch of the frame-start interrupt on release 1.1
# ---------------------------------------------------------------------------
#
# cell NAME MASTER PIN=NET ...    a new cell; a net that the base lacks is new (frame_*)
# pin  INSTANCE/PIN NET           a base pin moves to another net
# scan NEW after BASE             NEW is stitched into BASE's chain after BASE
#
# Base nets used below, as the release 1.1 netlist names them:
#   _024279_                    u_row_control.apply_d1 QN (inverted frame event)
#   net7368                     core_reset inverted, in u_registers
#   _024268_                    u_registers.core_settling QN
#   _084773_                    reg_reset inverted
#   _075521_  _075522_          writes of STATUS and IRQ_ENABLE
#   net5216                     write of IRQ_ENABLE inverted
#   net10559                    reg_wdata[4] after its input buffer
#   _050490_  _050501_          address decodes of IRQ_ENABLE and STATUS
#   _092771_  _075482_          local read taken, in the reg_rdata next state
#   _084852_  _092783_          old next states of reg_irq and reg_rdata[4]
#   clknet_*                    leaf clock nets of the base flops named in the comments
#   net114*                     scan enable leaves of those flops

# ---------------------------------------------------------------------------
# Core side, one flop on each of four ungated leaves beside the register block,
# so that no leaf comes later by more than a fraction of a ps
# ---------------------------------------------------------------------------

# gathered frame start
cell u_registers.frame_gathered$_DFF_P_ SDFHx1_ASAP7_75t_L CLK=clknet_leaf_30_clk_tap_free_3_net SE=net11430 D=frame_gathered_next QN=frame_gathered_n
cell eco_frame_busy NAND3x1_ASAP7_75t_R A=frame_request_n B=frame_acknowledge_sync_n C=_024268_ Y=frame_busy    # request, acknowledge or settling
cell eco_frame_idle INVx1_ASAP7_75t_R A=frame_busy Y=frame_idle
cell eco_frame_gather OAI21x1_ASAP7_75t_R A1=frame_gathered_n A2=frame_idle B=_024279_ Y=frame_gather    # event, or kept while busy
cell eco_frame_gathered_reset AND2x2_ASAP7_75t_R A=net7368 B=frame_gather Y=frame_gathered_next

# frame request
cell u_registers.frame_request$_DFFE_PP_ SDFHx1_ASAP7_75t_L CLK=clknet_leaf_36_clk_tap_free_3_net SE=net11446 D=frame_request_next QN=frame_request_n
cell eco_frame_pending OAI21x1_ASAP7_75t_R A1=frame_gathered_n A2=frame_busy B=frame_request_n Y=frame_pending    # requesting, or gathered and idle
cell eco_frame_request_set AND3x1_ASAP7_75t_R A=net7368 B=frame_acknowledge_sync_n C=frame_pending Y=frame_request_next

# acknowledge synchronizer
cell u_registers.u_sync_frame_acknowledge.stage$_DFF_P_ SDFHx1_ASAP7_75t_L CLK=clknet_leaf_32_clk_tap_free_3_net SE=net11445 D=frame_acknowledge QN=frame_acknowledge_stage_n
cell u_registers.u_sync_frame_acknowledge.q$_DFF_P_ SDFHx1_ASAP7_75t_L CLK=clknet_leaf_34_clk_tap_free_3_net SE=net11449 D=frame_acknowledge_stage QN=frame_acknowledge_sync_n
cell eco_frame_acknowledge_in INVx1_ASAP7_75t_R A=frame_acknowledge_n Y=frame_acknowledge    # from reg_clk
cell eco_frame_acknowledge_stage_out INVx1_ASAP7_75t_R A=frame_acknowledge_stage_n Y=frame_acknowledge_stage

# ---------------------------------------------------------------------------
# Register side
# ---------------------------------------------------------------------------

# request synchronizer, on the leaves of u_sync_status_request
cell u_registers.u_sync_frame_request.stage$_DFF_P_ SDFHx1_ASAP7_75t_L CLK=clknet_leaf_4__027872_ SE=net11445 D=frame_request QN=frame_request_stage_n
cell u_registers.u_sync_frame_request.q$_DFF_P_ SDFHx1_ASAP7_75t_L CLK=clknet_leaf_3__027872_ SE=net11413 D=frame_request_stage QN=frame_request_sync_n
cell eco_frame_request_in INVx1_ASAP7_75t_R A=frame_request_n Y=frame_request    # from core_clk
cell eco_frame_request_stage_out INVx1_ASAP7_75t_R A=frame_request_stage_n Y=frame_request_stage
cell eco_frame_request_sync_out INVx1_ASAP7_75t_R A=frame_request_sync_n Y=frame_request_sync

# acknowledge, on the leaf of status_acknowledge
cell u_registers.frame_acknowledge$_DFF_P_ SDFHx1_ASAP7_75t_L CLK=clknet_leaf_5__027872_ SE=net11414 D=frame_acknowledge_next QN=frame_acknowledge_n
cell eco_frame_acknowledge_reset AND2x2_ASAP7_75t_R A=_084773_ B=frame_request_sync Y=frame_acknowledge_next

# STATUS.FRAME, on the leaf of status[0]
cell u_registers.status[4]$_DFF_P_ SDFHx1_ASAP7_75t_L CLK=clknet_leaf_6__027872_ SE=net11428 D=frame_status_next QN=frame_status_n
cell eco_frame_set AND2x2_ASAP7_75t_R A=frame_request_sync B=frame_acknowledge_n Y=frame_set    # new request
cell eco_frame_clear AND2x2_ASAP7_75t_R A=_075521_ B=net10559 Y=frame_clear    # write of 1 to bit 4
cell eco_frame_keep NOR2x1_ASAP7_75t_R A=frame_status_n B=frame_clear Y=frame_keep
cell eco_frame_status_set OA21x2_ASAP7_75t_R A1=frame_keep A2=frame_set B=_084773_ Y=frame_status_next
cell eco_frame_status_out INVx1_ASAP7_75t_R A=frame_status_n Y=frame_status

# IRQ_ENABLE bit 4, on the leaf of irq_enable[0]
cell u_registers.irq_enable[4]$_DFF_P_ SDFHx1_ASAP7_75t_L CLK=clknet_leaf_6__027872_ SE=net11428 D=frame_enable_next QN=frame_enable_n
cell eco_frame_enable_out INVx1_ASAP7_75t_R A=frame_enable_n Y=frame_enable
cell eco_frame_enable_write AO22x1_ASAP7_75t_R A1=_075522_ A2=net10559 B1=net5216 B2=frame_enable Y=frame_enable_hold
cell eco_frame_enable_reset AND2x2_ASAP7_75t_R A=_084773_ B=frame_enable_hold Y=frame_enable_next

# reg_irq takes the new bit into its OR
cell eco_frame_irq AO21x1_ASAP7_75t_R A1=frame_status_next A2=frame_enable_next B=_084852_ Y=frame_irq_next
pin  u_registers.reg_irq$_DFF_P_/D frame_irq_next

# reg_rdata[4] takes bit 4 of IRQ_ENABLE and STATUS on local reads
cell eco_frame_read_select AO22x1_ASAP7_75t_R A1=_050490_ A2=frame_enable B1=_050501_ B2=frame_status Y=frame_read_bit
cell eco_frame_read AO31x2_ASAP7_75t_R A1=_092771_ A2=_075482_ A3=frame_read_bit B=_092783_ Y=frame_rdata_next
pin  u_registers.reg_rdata[4]$_SDFF_PP0_/D frame_rdata_next

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# chain 13, each after a flop of its own leaf
scan u_registers.frame_gathered$_DFF_P_ after u_row_control.strobe_time[3]$_DFFE_PP_
scan u_registers.frame_request$_DFFE_PP_ after u_registers.read_acknowledge$_DFFE_PP_
scan u_registers.u_sync_frame_acknowledge.stage$_DFF_P_ after u_registers.read_hold[4]$_DFFE_PP_
scan u_registers.u_sync_frame_acknowledge.q$_DFF_P_ after u_registers.read_hold[8]$_DFFE_PP_

# chain 15, each after a flop of its own leaf
scan u_registers.u_sync_frame_request.stage$_DFF_P_ after u_registers.lane_pixels[6]$_DFFE_PP_
scan u_registers.u_sync_frame_request.q$_DFF_P_ after u_registers.config_hold[26]$_DFFE_PP_
scan u_registers.frame_acknowledge$_DFF_P_ after u_registers.status_acknowledge$_DFF_P_
scan u_registers.status[4]$_DFF_P_ after u_registers.irq_enable[2]$_DFF_P_
scan u_registers.irq_enable[4]$_DFF_P_ after u_registers.irq_enable[1]$_DFF_P_
