# The first macro's ce_in taken from reg_req instead of its gate

/^ fakeram/ && !done { inside = 1 }
inside && /\.ce_in\(/ { sub(/\.ce_in\([^)]*\)/, ".ce_in(reg_req)"); inside = 0; done = 1 }

{ print }
