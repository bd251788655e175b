rtl/noc_pkg.sv
model/noc_model_pkg.sv
tests/cases/model_rules/noc_model_rules_tb.sv
