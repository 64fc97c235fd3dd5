$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
rtl/mfc_pkg.sv
rtl/mfc.sv
rtl/mfc_atomic_unit.sv
rtl/mfc_axi_slave.sv
rtl/mfc_clock_divider.sv
rtl/mfc_clock_gate.sv
rtl/mfc_clock_mux.sv
rtl/mfc_command_check.sv
rtl/mfc_command_queue.sv
rtl/mfc_command_unit.sv
rtl/mfc_fabric_interface.sv
rtl/mfc_first_one.sv
rtl/mfc_list_unit.sv
rtl/mfc_local_store_interface.sv
rtl/mfc_outbound_queue.sv
rtl/mfc_proxy_queue.sv
rtl/mfc_put_buffer.sv
rtl/mfc_queue_control.sv
rtl/mfc_read_buffer.sv
rtl/mfc_reset_sync.sv
rtl/mfc_snoop_unit.sv
rtl/mfc_splitter.sv
rtl/mfc_sram.sv
rtl/mfc_tracker_file.sv
rtl/mfc_tracker_payload.sv
sim/models/fakeregfile_128x64.sv
sim/models/fakeregfile_32x46.sv
sim/models/fakeregfile_64x64.sv
+incdir+tb
model/mfc_model_pkg.sv
tb/mfc_tb_pkg.sv
tb/mfc_rtl_checks.sv
tb/mfc_tb.sv
