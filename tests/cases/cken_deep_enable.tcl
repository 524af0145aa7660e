# Three more buffers go between the enable of g_part_gate[3] and its ENA pin,
# which puts it four cells from its register.
set gate [get_cells u_clock_ctrl/g_part_gate*3*u_icg]
foreach pin [get_pins -of_objects $gate] {
  if {[get_property $pin lib_pin_name] eq "ENA"} {
    set enable $pin
  }
}
set net [get_nets -of_objects $enable]
set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
disconnect_pin $net $enable
set previous $net
foreach index {1 2 3} {
  make_instance cken_case_buffer_$index $buffer_cell
  make_net cken_case_net_$index
  connect_pin $previous cken_case_buffer_$index/A
  connect_pin cken_case_net_$index cken_case_buffer_$index/Y
  set previous cken_case_net_$index
}
connect_pin $previous $enable
puts "case gate: [get_full_name $gate]"
