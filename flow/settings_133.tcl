# Vicuna-SMA 133 MHz grade: settings over those of release 1.0
#
# Read after flow/settings.tcl. The outline, rows, macro columns and power
# grid are release 1.0's; the pins are copied from release 1.0's layout.

# Pins of release 1.0, whose place the grade takes
set pin_reference $::env(PIN_REFERENCE)

# Read registers in the pin channels
set read_registers_at_pins 1
