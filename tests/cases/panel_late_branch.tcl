# a panel branch 2 ns late: the skew check must fail on it
set cell u_core.u_panel_port.output_delay.delay
set_assigned_delay -cell -from [get_pins $cell/A] -to [get_pins $cell/X] 2.0
