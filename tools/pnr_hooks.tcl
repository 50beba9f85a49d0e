# Reports of the layout tool's own, sourced by the flow's scripts.

# PATH TABLE
# One line per failing endpoint, with logic, wire and skew shares.
proc write_path_table {file} {
  report_failing_paths -format tsv -max_count 200 -file $file
}
