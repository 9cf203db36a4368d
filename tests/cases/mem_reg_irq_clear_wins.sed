# target: rtl/reg/rfe_regs.v
# Register mutant: the clear of an IRQ_STATUS bit wins over its event.
s/irq_status <= (irq_status & ~bus_wdata\[7:0\]) | irq_event;/irq_status <= (irq_status | irq_event) \& ~bus_wdata[7:0];/
