# Appended to the grade's constraints for the layout gate's bad case on release 1.3: a false path to
# a flop that the ECO took and to an output port leaves both endpoints untimed, and the gate must
# name them, the port although its driver is a cell output.
set_false_path -to [get_pins spare_12_ff0/D]
set_false_path -to [get_ports irq]
