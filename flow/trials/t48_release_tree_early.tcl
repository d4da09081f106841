# 48% OUTLINE, THE TREE OF RELEASE 1.1 WITH THE PHY RX INPUT REGISTERS CLOCKED EARLY
# Trial t48_release_tree with the port registers of the PHY RX port on leaves of their own, hung
# two levels above the taps. The kit update's ECO of t48_release_tree put 177 hold buffers
# before those registers and its route failed at their channel mouth (run r28).
source flow/trials/t48_release_tree.tcl
set early_registers {u_rx_parser.input_*}
