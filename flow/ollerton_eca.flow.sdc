# Ollerton-ECA flow constraints

# Read the functional constraints from the checkout, because the flow reads a copy of this file
source $::env(CONSTRAINTS_DIR)/ollerton_eca.func.sdc
