# Names a port that cssrx does not have, so the hand-off read-back must fail
set_input_delay -clock hclk -max 10.0 [get_ports hsel_late]
