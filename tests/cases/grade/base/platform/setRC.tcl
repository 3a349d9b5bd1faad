set_wire_rc -signal -resistance 3.2e-02 -capacitance 1.7e-01
