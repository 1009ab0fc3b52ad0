# estimates that foretell extraction
# Sourced by the clock tree, repair and global route stages. With the rules read, the
# router's wire estimates follow the extraction rules instead of one layer's values.
set_extraction_rules_file $::env(LAYOUT_RC_RULES)
