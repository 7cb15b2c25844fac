tb/upsr_model_pkg.sv
tb/sorata_upsr_tb.sv
