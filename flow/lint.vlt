`verilator_config

// Unused primitive outputs are listed with empty connections on purpose
lint_off -rule PINCONNECTEMPTY

// The primitive models are simulation code, not RTL. Their run-time delays
// are reported against the instantiating file, hence the rule-wide waiver.
lint_off -file "*tb/models/*"
lint_off -rule ZERODLY

// A package defines constants for every unit, and not all are used in every build
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
