# The router buffers nets over and into hardened blocks for sharper edges against crosstalk, which
# neither the specification nor sign-off asks for. At the top that took about 8,000 buffers on the
# spine's buses over the lanes. Slew, load and fanout repair to the libraries' limits stays.
set_signoff_parts -noise_cures 0
