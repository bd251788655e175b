rtl/noc_pkg.sv
model/noc_model_pkg.sv
rtl/noc_sync.sv
rtl/noc_cdc_fifo.sv
tb/noc_cdc_fifo_check.sv
tests/cases/cdc_fifo_split_reset/noc_cdc_fifo_split_reset_tb.sv
