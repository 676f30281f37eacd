# Release 1.4's idle interrupt as a gate-level patch in the spare kinds, on
# the nets of release 1.3's netlist. Each line is one new gate: its name, its
# kind, the net it drives and its inputs. A new net is named after the gate
# that drives it; the number 1 is the cluster's tie-high net.
#
# IRQ_EN[0] (idle) holds its value unless the IRQ_EN write strobe is up, and
# clears on the lite_clk reset. The register stores idle, so its QN is idle_n.
#   _036527_   IRQ_EN write strobe (the enable of irq_enable[5:1])
#   net5536    s_axil_wdata[0] after its input buffer and hold padding
#   net2744    lite_clk reset, active high
#
# IRQ_EN[0] is read through bit 0 of the register read multiplexer, as is the
# new ID bit 0, which is 1 at word 0.
#   eco__019655_  not word 3 (IRQ_EN), from the decode of rdata[1]
#   eco__030161_  not word 0 (ID), from the decode of rdata[1]
#   eco__042694_  bit 0 of every other register
#
# irq_register takes the idle term beside the flag terms.
#   _047682_   the flag terms with the reset, which fed irq_register's D
#   net4903    BUSY (engine_busy), inverted and buffered
#   _015789_   CTRL.ENABLE
#
# gate         kind   output        inputs
idle_hold      NOR2   idle_hold     A=_036527_ B=idle_n
idle_mux_n     AOI21  idle_mux_n    A1=_036527_ A2=net5536 B=idle_hold
idle_next      NOR2   idle_next     A=net2744 B=idle_mux_n
idle           SDFH   idle_n        D=idle_next
read_select    OAI21  read_select   A1=eco__019655_ A2=idle_n B=eco__030161_
read_other_n   NOR2   read_other_n  A=eco__042694_ B=read_select
read_bit       INV    read_bit      A=read_other_n
idle_live      NOR2   idle_live     A=net2744 B=idle_n
busy           INV    busy          A=net4903
stopped        NOR2   stopped       A=_015789_ B=busy
irq_next       AO22   irq_next      A1=idle_live A2=stopped B1=_047682_ B2=1

# Loads that move onto the new nets
move  eco__088251_/B2               read_bit
move  u_regs.irq_register$_SDFF_PP0_/D  irq_next
