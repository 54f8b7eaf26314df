# the base revision's 256-word banks

[[timing.macro_pin]]
name = ["u_buffer.*.u_macro/A_DOUT*"]
reason = "the SRAM's Liberty gives its data outputs a capacitance limit of 6.4e-14 pF, below any wire. Each output drives one read register placed under its pin, and the largest of these loads in run 34 is 0.0070 pF at the slow corner (wire and register pin, bank 2 A_DOUT[59]), well inside the SRAM's delay table, which reaches 0.064 pF"
