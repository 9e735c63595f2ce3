foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells are drawn only where a row is over a pixel tall, hence 0.24 um a pixel. The supply straps stay hidden.
save_image -resolution 0.24 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
