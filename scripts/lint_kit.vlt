`verilator_config

// Kit models
// They are read for their ports and parameters, and their own warnings are the
// kit's. UNUSEDSIGNAL (signals that only the specify blocks use) is not caught
// by a plain file rule, so it gets a rule with a message match too.
lint_off -file "*/libs.ref/*"
lint_off -rule UNUSEDSIGNAL -file "*/libs.ref/*" -match "*"
