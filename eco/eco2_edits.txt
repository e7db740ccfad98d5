# Connection edits of release 2.0.1 on the final layout of release 2.0.
# Each line connects a pin to a net, leaving the net that it was on; a net
# that 2.0 does not have is created. The specification's section on the
# change gives each gate's function and the load counts of the nets tapped.
#
# instance                              pin      net

# irq_status[7]: set by the statistics event, cleared by writing 1
spare_9_2_nand0                         A        _009504_
spare_9_2_nand0                         B        net3444
spare_9_2_nand0                         Y        irq_status7_clear_n
spare_7_3_nor0                          A        net6900
spare_7_3_nor0                          B        net8001
spare_7_3_nor0                          Y        statistics_event
spare_9_2_aoi0                          A1       irq_status7_clear_n
spare_9_2_aoi0                          A2       spare_9_2_flop0_scan_q
spare_9_2_aoi0                          B1       statistics_event
spare_9_2_aoi0                          Y        irq_status7_next_n
spare_9_2_inv0                          A        irq_status7_next_n
spare_9_2_inv0                          Y        irq_status7_next
spare_9_2_flop0                         D        irq_status7_next
spare_9_2_flop0                         RESET_B  net16993

# irq_enable[7]: loaded by a write of IRQ_ENABLE
spare_7_3_mux0                          A0       spare_7_3_flop0_scan_q
spare_7_3_mux0                          A1       net3444
spare_7_3_mux0                          S        _002067_
spare_7_3_mux0                          X        irq_enable7_next
spare_7_3_flop0                         D        irq_enable7_next
spare_7_3_flop0                         RESET_B  net8561

# Interrupt request: bit 7 joins the term of bit 6
spare_7_2_inv0                          A        _021661_
spare_7_2_inv0                          Y        irq_pending6
spare_7_2_aoi0                          A1       spare_7_3_flop0_scan_q
spare_7_2_aoi0                          A2       spare_9_2_flop0_scan_q
spare_7_2_aoi0                          B1       irq_pending6
spare_7_2_aoi0                          Y        irq_pending67_n
_072876_                                D        irq_pending67_n

# Read data bit 7 at addresses 0x004 and 0x005, into the load select of the
# holding register. The read decode of 0x005 has eight loads, so one of them
# moves with the new one behind a spare buffer.
spare_7_3_buf0                          A        _001011_
spare_7_3_buf0                          X        read_irq_enable_select
_053135_                                A1       read_irq_enable_select
spare_7_3_nand0                         A        spare_7_3_flop0_scan_q
spare_7_3_nand0                         B        read_irq_enable_select
spare_7_3_nand0                         Y        read_irq_enable7_n
spare_7_3_inv0                          A        read_irq_enable7_n
spare_7_3_inv0                          Y        read_irq_enable7
spare_7_3_aoi0                          A1       spare_9_2_flop0_scan_q
spare_7_3_aoi0                          A2       _000994_
spare_7_3_aoi0                          B1       read_irq_enable7
spare_7_3_aoi0                          Y        read_irq7_n
spare_7_3_nand1                         A        _001924_
spare_7_3_nand1                         B        read_irq7_n
spare_7_3_nand1                         Y        read_data7_term_n
spare_7_3_inv1                          A        read_data7_term_n
spare_7_3_inv1                          Y        read_data7_term
_053152_                                D        read_data7_term

# Revision 3: bit 0 moves from its tie-low to its tie-high
_052696_                                A2       _009115_
