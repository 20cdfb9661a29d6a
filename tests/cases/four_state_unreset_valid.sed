# Take the reset off the link output valid flop, which must then stay unknown after reset
s/      link_valid <= 1'b0;/      link_valid <= link_valid;/
