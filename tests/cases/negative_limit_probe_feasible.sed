# Bad input of the SDF probe: flop_pair's short setup of SE falling (adacond3) is raised to 60 ps at both corners, so the pair is no longer infeasible
/(INSTANCE flop_pair)/,/(INSTANCE flop_alone)/s/^\(    (SETUP (COND adacond3 (negedge SE)) (COND adacond3 (posedge CLK))\) ([-0-9.:]*))$/\1 (60.000::60.000))/
