# Signals that the reserved-filter change taps on the release 1.1 top
#
# name | support (registers by their RTL name, ports) | function of the support
accept | port:cmd_valid reg:u_command.cmd_ready_reg reg:u_reset.core_running | cmd_valid and cmd_ready_reg and core_running
filter0 | port:cmd_filter[0] | cmd_filter[0]
filter1 | port:cmd_filter[1] | cmd_filter[1]
serve | reg:u_registers.state[0] reg:u_registers.state[1] reg:u_registers.state[2] | state == 1
serve_write | reg:u_registers.state[0] reg:u_registers.state[1] reg:u_registers.state[2] reg:u_registers.copy_write | state == 1 and copy_write
copy_write | reg:u_registers.copy_write | copy_write
error_address | reg:u_registers.copy_address[0] reg:u_registers.copy_address[1] reg:u_registers.copy_address[2] reg:u_registers.copy_address[3] reg:u_registers.copy_address[4] reg:u_registers.copy_address[5] reg:u_registers.copy_address[6] | copy_address == 1
clear_data_n | reg:u_registers.copy_data[2] | not copy_data[2]
core_reset | reg:u_reset.core_running | not core_running
