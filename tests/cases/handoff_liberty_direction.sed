# Timing model with reg_ack turned into an input
/^    pin("reg_ack") {$/,/direction/s/direction : output;/direction : input;/
