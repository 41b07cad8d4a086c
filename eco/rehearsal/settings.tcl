# the register left behind on the spare flop that took its place
set RETIRED_REGISTERS {}
