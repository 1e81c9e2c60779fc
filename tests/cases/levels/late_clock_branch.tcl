# The clock driver of u_quad0's load-return valid port register, 150 ps slow
set register [get_cells {u_quad0/lret_valid_q*}]
set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set buffer [get_cells -of_objects $driver]
set_assigned_delay -cell -from [get_pins -of_objects $buffer -filter "direction == input && name != SE && name != ENA"] -to $driver 150
puts "late branch: [get_full_name $buffer] ([get_property $buffer ref_name]) drives [get_full_name $clock_pin] 150 ps late"
