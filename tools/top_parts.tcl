# kept in the database, so it holds for every later stage
set_signoff_parts -noise_cures 0
