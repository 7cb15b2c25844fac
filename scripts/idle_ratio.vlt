`verilator_config

// Power reads the activity of each cell's pins, so the cells are traced, and the bench's own
// signals are not.
tracing_off -scope "sorata_upsr_tb" -levels 1
tracing_off -file "*/upsr_model_pkg.sv"

// With tracing on, Verilator 5.046 stops with an internal error in V3Localize on the bench's
// variables that its tasks drive. Keeping them public leaves them in place.
public -module "sorata_upsr_tb" -var "*"
