# Writes a database as DEF, for scripts that compare layouts as text.
# DSK_ODB: the database; DSK_DEF: the DEF file to write.
source [file join [file dirname [info script]] report_util.tcl]

read_db [report::required_file DSK_ODB]
write_def [report::required_env DSK_DEF]
