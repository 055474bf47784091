# a budget on a port that the shard does not have
read_constraints tests/cases/flow/fte_shard_unmatched.sdc
