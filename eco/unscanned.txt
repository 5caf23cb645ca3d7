# Registers of the ECO'd top that are in no scan chain. Each is a spare flop
# of release 1.2's top whose SE and SI stay on its group's tie net: the
# chains of release 1.2, and the test patterns written for them, stay as
# they are, since a metal-only change would have to break and rejoin chain
# wires across the top to take a flop in. Scan shift and capture therefore
# do not test these registers or the patch logic in front of them.
u_link_ctrl.hold_count[8]   lock line hold counter, bit 8 (CTRL.lock_hold 1 and above)
u_link_ctrl.hold_count[9]   lock line hold counter, bit 9 (CTRL.lock_hold 2 and above)
u_link_ctrl.hold_count[10]  lock line hold counter, bit 10 (CTRL.lock_hold 3)
u_regs.lock_hold[0]         CTRL.lock_hold, bit 12 of CTRL
u_regs.lock_hold[1]         CTRL.lock_hold, bit 13 of CTRL
u_link_ctrl.enable_q        CTRL.enable as the link control takes it, one cclk cycle late
