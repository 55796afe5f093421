# release 1.4 is made in metal alone, on the spare cells of release 1.3
CHANGE_METAL := 1

# Spare buffers ahead of the ends whose new paths miss hold (run record
# 010): the clk_core to clk_cfg path from host_down into IRQ_STATUS[2], and
# the shift-mode path from the new registers to cfg_irq, on the input of the
# last gate that takes the new term alone (eco2_gate_14/B in the synthesis
# of the change), so that the old terms of cfg_irq keep their setup.
SPARE_HOLD := u_cfg_regs.irq_status[2]$$_DFF_P_/D 5 eco2_gate_14/B 4

# bench runs that only the patched bench has
CHANGE_SIM_RUNS := link
