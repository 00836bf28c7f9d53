# refused with: shift ff: no end line, so the check stopped there
# the log of a clock check stopped in its last session
/^end shift ff: /,$d
