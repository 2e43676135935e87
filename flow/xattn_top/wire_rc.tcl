source $::env(PLATFORM_DIR)/setRC.tcl

# SIGNAL WIRES
# The platform rates signal wires at the average of all layers (32 ohm/um),
# but the router lays the top's long nets mostly on M2 and M3. On the tenth
# pass the group bus's repeaters, sized on that average, read two to three
# times their estimated wire delay at global route (a BUFx2 into 38 fF, 222 ps
# of slew at SS). Signal wires are rated at the mean of M2 and M3 instead.
set_wire_rc -signal -resistance 4.128E-02 -capacitance 1.692E-01
