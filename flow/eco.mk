# Settings of the routed repair (ECO stage)
# The last few misses of a routed layout are repaired on its extracted wires, with
# the rounds routed again. The slew margin is a share of each limit (percent).
# Only the ECO stage reads this file, so a change here reruns that stage alone.
export ECO_ROUNDS = 6
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 5
export ECO_SLEW_MARGIN = 10
