# SIGN-OFF
SIGNOFF_CONFIG = signoff/pawnee_ras.toml

.PHONY: lock signoff-front signoff-early signoff

lock:
	signoff lock

signoff-front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/front

signoff-early: build/flow/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb --out build/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full
