# POST-ROUTE ECO ROUNDS
# Settings of the rounds that make flow-final runs on each new detailed route. Each round repairs what the one before
# left once its own changes are routed and extracted (route-7: setup -0.742, -0.241 and -0.033 ns at ss before
# rounds 1, 2 and 3), with its changed nets routed again in at most ECO_END_ITERATION detailed passes.
ECO_ROUNDS = 1 2 3
ECO_END_ITERATION ?= 10
ECO_ROUND ?= 1

# A round moves clock leaves for port-register skew unless it is the last of ECO_ROUNDS: a clock change moves launch
# and capture of many paths at once, and only a later round can repair what its routing then shows (the fifth round on
# route-7e's database left setup at -0.001 ns after three such changes).
ECO_PORT_SKEW ?= $(if $(filter $(ECO_ROUND),$(lastword $(ECO_ROUNDS))),0,1)

# Passes of the cleanup target, for a routed database whose pass limit left violations.
CLEANUP_END_ITERATION ?= 20
