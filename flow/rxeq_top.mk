# Top: RTL from its design description, package first
DESIGN_JSON := design.json
