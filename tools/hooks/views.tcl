check_run -allow {{STA-9764:8 unconstrained endpoint(s), first ahb_burst[0]}} {clocked}

# Time the inputs of a gate one by one, as sign-off's timer does. Where one
# net drives two inputs of a gate (an AO32x1 with A2 and A3 tied), laypnr
# otherwise times them as switching together, 25 ps faster at SS.
set_joint_inputs 0
