# The tree is routed on M5 and above, so its wires are estimated on M5
# rather than with the platform's average clock wire.
set_wire_rc -clock -layer M5
