# Layout tool settings for the repair steps

# Estimate wires by the kit's extraction rules
# Without them laypnr's estimate of the top's clock tree ran 47 ps above the
# extracted latency and showed half of its spread. -flow keeps the rules in
# force when the stock scripts set the platform's wire values again.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# Leave out laypnr's buffering against crosstalk
# Its repairs sharpen the edges of every net into or over a hardened block
# against switching neighbours (RSZ-9972), which no limit of the project asks
# for. After global routing of the top that alone took 28,555 buffers.
set_signoff_parts -noise_cures 0

