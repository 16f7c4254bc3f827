rtl/ackagg.v
rtl/ackagg_age_counter.v
rtl/ackagg_axi_slave.v
rtl/ackagg_bank.v
rtl/ackagg_bank_advance.v
rtl/ackagg_bank_arbiter.v
rtl/ackagg_bank_merge.v
rtl/ackagg_clock_gate.v
rtl/ackagg_cmd_slot.v
rtl/ackagg_coalescer.v
rtl/ackagg_control.v
rtl/ackagg_core_control.v
rtl/ackagg_east_buffer.v
rtl/ackagg_egress_link.v
rtl/ackagg_event_counter.v
rtl/ackagg_ingress.v
rtl/ackagg_ingress_queue.v
rtl/ackagg_link_arbiter.v
rtl/ackagg_pt_station.v
rtl/ackagg_reset_tree.v
rtl/ackagg_round_robin_pick.v
rtl/ackagg_sram_128x64.v
rtl/ackagg_station.v
models/fakeregfile_128x64.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/ackagg_model.sv
tb/ackagg_tb.sv
