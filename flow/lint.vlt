`verilator_config
// The kit's cell models are read for the clock gate cell only
lint_off -file "*/platforms/asap7/verilog/*"
// The package names every field of the micro-op word, also those stored without being read
lint_off -rule UNUSEDPARAM -file "*rob_pkg.sv"
