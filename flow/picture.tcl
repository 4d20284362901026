set file [open $::env(LEF_LIST)]
foreach lef [split [string trim [read $file]] "\n"] {
    read_lef $lef
}
close $file
read_def $::env(DEF)

# supply straps cover the signal routes, so they are left out
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
