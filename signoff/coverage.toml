# Coverage exclusions and extra benches
