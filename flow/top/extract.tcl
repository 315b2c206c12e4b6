# Engine top extraction of a routed database

# Extract in a session of its own
# Extraction drops the router's patches from the database in memory, so the
# session that changes the database reads it afresh and only the parasitics
# pass between the two.
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extraction: wrote $::env(EXTRACT_SPEF)"
