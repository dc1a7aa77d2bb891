# Forecastle-EVP, functional mode as signed off, read after evp_func.sdc

# The scan controls are tied inactive in functional operation.
set_case_analysis 0 [get_ports scan_en]
