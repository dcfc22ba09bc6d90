# ECO

error "the ECO stage is not written yet; the flow ends at global placement"
