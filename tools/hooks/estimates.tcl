# estimates foretell extraction by the kit's rules, also after the platform's own wire values
set_extraction_rules_file -flow $::env(RCX_RULES)
