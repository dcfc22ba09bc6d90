# Clock tree

error "the clock tree stage is not written yet; the flow ends at global placement"
