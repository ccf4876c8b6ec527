# Additions of release 2.1 to the model's own constraints

# Scan enable
# scan_en changes twice in every scan pattern, so the model keeps its setup and hold arcs
# against both clocks. The chip holds it at 0 by case analysis in its functional mode.
unset_case_analysis [get_ports scan_en]
