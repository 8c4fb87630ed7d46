# Partition: RTL from its design description, package first
DESIGN_JSON := designs/rxeq_part.json
