`verilator_config
// Package constants serve other units too
lint_off -rule UNUSEDPARAM -file "*arcus_pkg.sv"
