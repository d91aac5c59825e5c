# The DEF of a database, for flow/fingerprint.py. Reads only the layouts,
# so that no timing view or thread count enters it.
source flow/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(FINGERPRINT_DB)
write_def $::env(FINGERPRINT_DEF)
