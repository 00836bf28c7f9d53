# refused with: not covered: FAIL hold input_broadcast link_data -> port_data: -1.2 ps at FF
# a setup miss, which tests/cases/pending_bus_setup lists, and a hold miss, which it does not
s/^bus plan check passed: \(.*\)$/FAIL setup input_broadcast link_data -> port_data: -4.0 ps at SS\nFAIL hold input_broadcast link_data -> port_data: -1.2 ps at FF\nbus plan check: 2 failures on \1/
