# The top's bench, coverage and mutants
