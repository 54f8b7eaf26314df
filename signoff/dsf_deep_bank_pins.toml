# the derivative's 512-word banks, under the wrapper's instance

[[timing.macro_pin]]
name = ["u_dsf.u_buffer.*.u_macro/A_DOUT*"]
reason = "the SRAM's Liberty gives its data outputs a capacitance limit of 6.4e-14 pF, below any wire. Each output drives one read register placed under its pin, and the largest of these loads on the derivative's final layout of run 98 is 0.00695 pF at the slow corner (wire and register pin, bank 2 A_DOUT[57]), well inside the 512-word SRAM's delay table, which reaches 0.064 pF"
