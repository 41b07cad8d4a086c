set core_period 740.7
set ring_period 4000
source constraints/clocks.sdc
source constraints/hpe_missing.sdc
