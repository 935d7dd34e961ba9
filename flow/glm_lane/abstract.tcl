# Lane timing views

# Reset gate
# The timing model leaves out the false path of rst_n's release through the reset gate, so the view took the
# recovery of every register behind the gate into rst_n's setup, 4.7 ns above the layout's at the slow corner.
# The gate's arc from rst_n is cut instead. It carries only the assertion, which no check times.
set reset_gate [get_cells -of_objects [get_pins -of_objects [get_nets gated_reset_n] -filter "direction == output"]]
set reset_gate_output [get_property [get_pins -of_objects $reset_gate -filter "direction == output"] lib_pin_name]
foreach pin [get_pins -of_objects $reset_gate -filter "direction == input"] {
    if {[get_name [get_nets -of_objects $pin]] ne "reset_release"} {
        set_disable_timing -from [get_property $pin lib_pin_name] -to $reset_gate_output $reset_gate
    }
}
