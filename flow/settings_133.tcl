# Vicuna-SMA 133 MHz grade settings

# Pins of release 1.0, whose place the grade takes
# Everything not set here is release 1.0's: outline, rows, macro columns and power grid.
set pin_reference $::env(PIN_REFERENCE)

# Read registers in the pin channels
set read_registers_at_pins 1

# Release 1.0's least clock lead of each macro over its read registers (ns at slow and fast),
# from its final layout and the router's parasitics, which the grade keeps at least
set read_register_lead {
    A0 {0.529 0.209} A1 {0.377 0.152} A2 {0.301 0.116}
    S0 {0.376 0.151} S1 {0.334 0.134} S2 {0.316 0.126} S3 {0.314 0.127} S4 {0.302 0.122}
}
