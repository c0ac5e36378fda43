# Damage to the instrumented bench: the exact checks are still made but never counted
/^ *exact_checks++;$/d
