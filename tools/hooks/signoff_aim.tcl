# Sign-off aim of the layout tool

# Aim timing at sign-off by the tables alone
# Sign-off reads the library tables on extracted wires, with couplings counted as ground and port delays
# that are no shares of the period, so the aim adds no factor of its own. Its default factors foretell a
# sign-off with crosstalk, and read one routed design 5.6 ns worse than this project's sign-off did.
set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 0

# Keep the layout steps as they are
# The aim would also take the buffers off the ports and let cells touch the SRAMs, and sign-off wants a
# buffer at each switching port and a placement that OpenROAD's own check passes.
set_signoff_parts -layout 0 -tight_blocks 0 -timecheck_fences 0
