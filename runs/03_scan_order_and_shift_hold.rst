Run 03: chains ordered by clock, shift hold repaired
====================================================

Each chain now starts on the ADC clock tree, runs through the core tree and ends on the
host tree, with a lockup latch at each change (16 in all). A scan input from an ADC pin
therefore meets a flop of its own pin's clock in operation, and every other crossing
along a chain is held by the crossing bounds, so no exception is needed on the scan
pins. The ECO stage now loads the shift constraints first and repairs hold there, then
returns to the functional ones. The shift mode holds ``rst_n`` high as the tester does,
since in test mode ``rst_n`` reaches every flop and cannot meet one core period.

=====================================  ===================  ==================
Sign-off item                          Run 02               Run 03
=====================================  ===================  ==================
slack (36 items)                       3 fail (shift hold)  pass
constrained                            1 fail               pass
structure (lockup latches listed)      1 fail               pass
setup WNS (sign-off, slow)             0.568 ns             0.188 ns
hold WNS (sign-off)                    -0.587 ns            0.123 ns
routing                                3 shorts, 52 nets    3 shorts, 2 Metal1
                                       above Metal5         spacing
=====================================  ===================  ==================

The 52 nets above Metal5 were the signal ports, which the pad placer puts on the bond
pads' TopMetal2. They now lie on Metal5 of the same bond pads. The three shorts are in
the pad straps of the supply grid and remain open.
