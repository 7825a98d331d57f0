# Router hooks for a final stage whose layout may still have shorts

# Extraction that keeps the parasitics of a layout with connection faults
# The faults stay in the router's report and in sign-off's routing check.
proc route_extract_with_faults {rules} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
}
