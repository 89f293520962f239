# Melaleuca-HRU revision C0, implementation constraints

# A0's flow constraints with B0's suppress-bit bound
source $::env(PROJECT_DIR)/constraints/flow.sdc
source $::env(PROJECT_DIR)/constraints/b0.sdc
