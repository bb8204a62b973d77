check_run -allow {{STA-9764:8 unconstrained endpoint(s), first ahb_burst[0]}} {clocked}
