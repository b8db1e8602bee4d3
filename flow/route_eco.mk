# POST-ROUTE ECO ROUNDS
# Settings of the rounds that make flow-final runs on each new detailed route. Each round repairs what the one before
# left once its own changes are routed and extracted (route-7: setup -0.742, -0.241 and -0.033 ns at ss before
# rounds 1, 2 and 3), with its changed nets routed again in at most ECO_END_ITERATION detailed passes. Route-10 took
# six: its routed setup at ss was -0.575, -0.432, -0.371, -0.133 and -0.125 ns before rounds 1 to 5, led by the
# segmenter's state-gate enables (which the bank reset lengthened by one gate) and then the playout's slot gates, while
# each round's repair had read +0.004 to +0.007.
ECO_ROUNDS = 1 2 3 4 5 6
ECO_END_ITERATION ?= 10
ECO_ROUND ?= 1

# Only rounds 1 and 2 move clock leaves for port-register skew: a clock change moves launch and capture of many paths
# at once, and only later rounds can repair what its routing then shows (the fifth round on route-7e's database left
# setup at -0.001 ns after three such changes).
ECO_PORT_SKEW ?= $(if $(filter $(ECO_ROUND),1 2),1,0)

# Setup margin of each round's repair: only the last round aims above zero, by about what routing took from the
# repaired slack in route-10's rounds 3 and 4.
ECO_SETUP_MARGIN ?= $(if $(filter $(ECO_ROUND),$(lastword $(ECO_ROUNDS))),0.15,0)

# Passes of the cleanup target, for a routed database whose pass limit left violations.
CLEANUP_END_ITERATION ?= 20
