# Nets of the frozen layout whose wires the ECO routes again, with the reason.
# None is listed. The V0.M1.AUX.3 markers of layouts R7 and R8 lay on M1
# jogs of the router, and every route stage now routes from M2 up.
