# Nets of the frozen layout whose wires the ECO routes again, with the reason.
# None is listed: the one marker that the first build of the frozen layout
# left (V0.M1.AUX.3 on net _045819_, run W7) is routed again in the frozen
# layout's own route stage (flow/reroute_nets.txt).
