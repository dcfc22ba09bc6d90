# Routing

error "the routing stage is not written yet; the flow ends at global placement"
