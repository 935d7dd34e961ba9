// Read data bit 5 of lane 2's first strip buffer memory held at 0, for the memory BIST check
`define BIST_FAULT_READ_DATA dut.\g_stripe2.u_lane2 .\u_strip_buffer.g_memory[0].u_sram.u_sram .A_DOUT[5]
