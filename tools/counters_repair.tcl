# Repair effort of the counter ECO

# Search harder, rebuilding logic where that helps, since only the ECO's few hundred cells are open to repair
set_effort high
