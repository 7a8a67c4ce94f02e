# Hand-written bad input: the fill leaves the database after it is counted
# and before the extraction, as where fill is added to the GDS alone, so the
# extraction sees none of it.
foreach fill [[ord::get_db_block] getFills] {
  odb::dbFill_destroy $fill
}
