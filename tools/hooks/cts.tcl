set_global_route_estimate centers

# Balancing estimates follow the extraction rules of the slow corner.
set_extraction_rules_file -flow $::env(CTS_EXTRACTION_RULES)
