# the derivative's 512-word banks, under the wrapper's instance

[[timing.macro_pin]]
name = ["u_dsf.u_buffer.*.u_macro/A_DOUT*"]
reason = "the SRAM's Liberty gives its data outputs a capacitance limit of 6.4e-14 pF, below any wire. Each output drives one read register placed under its pin; the largest of these loads on the derivative's layout is to be measured"
