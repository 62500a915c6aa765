# ============================================================================
# wires.tcl
# Bank wire estimates ahead of global routing
# ============================================================================

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# The platform's layer values come from other designs, and OpenRCX gives the
# bank's routed wires 8 to 22% more capacitance. Resistance is that of the
# extraction rules, capacitance is fitted on the routed bank's nets (total
# capacitance, coupling included, against routed length by layer).
set_layer_rc -layer M2 -resistance 0.02971 -capacitance 0.1989
set_layer_rc -layer M3 -resistance 0.03129 -capacitance 0.1812
set_layer_rc -layer M4 -resistance 0.01804 -capacitance 0.2195
set_layer_rc -layer M5 -resistance 0.01899 -capacitance 0.1967
set_layer_rc -layer M6 -resistance 0.01188 -capacitance 0.2146

# ----------------------------------------------------------------------------
# Placement estimate
# ----------------------------------------------------------------------------

# Figures per um of Steiner length, fitted on the routed bank's extraction
# (wire RC estimates against extraction, section 3), so they carry detours
# and vias. Vertical wires extract at about 51 ohm/um, nearly twice an
# average of the M3 and M5 layer values. With that average the repair saw
# the long trees of the key compare as fast, and their loads reached 450 ps
# of slew once routed (read_key[74] into u_lookup, -59.3 ps at SS).
set_wire_rc -signal -h_resistance 2.086E-02 -h_capacitance 0.2248 \
                    -v_resistance 5.117E-02 -v_capacitance 0.1934
set_wire_rc -clock  -h_resistance 4.331E-02 -h_capacitance 0.2139 \
                    -v_resistance 4.239E-02 -v_capacitance 0.1611
