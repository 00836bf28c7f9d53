# a wire declaration without its comma, which the ECO comparison must refuse as unreadable (exit 2)
# refused with: unreadable input
/^  wire _000001_;$/a\  wire _000002_ _000003_;
