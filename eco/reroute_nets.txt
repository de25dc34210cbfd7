# Nets of the frozen layout whose wires the ECO routes again, with the reason
_045819_ M1 wire over the B pin of _121333_ breaks V0.M1.AUX.3 at (266.70, 15.79) in the sign-off of R6, run W7
