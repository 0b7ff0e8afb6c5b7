# Worst ends by register, with the share of wire in each, from the layout program's own report.
report_failing_paths -format tsv -max_count 200 -file $reports/$name.failing.tsv
