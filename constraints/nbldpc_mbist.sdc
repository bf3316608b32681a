# Memory BIST mode: the March controllers run on the functional clocks and pins

# A register, not a pin, selects BIST, so the functional constraints time both path sets already.
source constraints/nbldpc_func.sdc
