# Wide-line spaces of Metal1 to Metal5 (M1.e, M1.f, Mn.e, Mn.f)
#
# The kit's deck measures these from every line to the wide parts alone, so two lines that are
# both wide, such as a supply stripe and the landing of a via stack beside it, are never
# compared. Here every gap under the rule over more than the run length is flagged when it
# touches a wide part of either line and one of the two lines holds our own wiring (shapes of
# the top cell). Gaps inside the kit's cells and macros are theirs and are left out. Rule
# values come from the kit's own table at run time. Only lines within the rule's space of both a
# wide part and our own wiring are measured, because no other gap can qualify, and the full
# layer took over an hour on Metal1 alone.

require "json"

source($input, $top_cell)
report("Wide-line spaces", $report)
deep

pdk_root = ENV["PDK_ROOT"] or raise "PDK_ROOT is not set"
table = File.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks",
                  "sg13g2_tech_default.json")
rules = JSON.parse(File.read(table))["drc_rules"]
top_only = source.select("-*", "+#{$top_cell}")

metals = [["M1", 8, "M1"], ["M2", 10, "Mn"], ["M3", 30, "Mn"], ["M4", 50, "Mn"], ["M5", 67, "Mn"]]

metals.each do |name, gds_layer, key|
  metal = input(gds_layer, 0).merged
  own = top_only.input(gds_layer, 0)

  ["e", "f"].each do |rule|
    space = rules["#{key}_#{rule}"] or raise "no #{key}_#{rule} in #{table}"
    width = rules["#{key}_#{rule}_w"] or raise "no #{key}_#{rule}_w in #{table}"
    run = rules["#{key}_#{rule}_cr"] or raise "no #{key}_#{rule}_cr in #{table}"

    wide = metal.sized(-width.to_f / 2.0).sized(width.to_f / 2.0)
    near = metal.interacting(wide.sized(space.to_f.um)).interacting(own.sized(space.to_f.um))
    gaps = near.isolated(space.to_f.um, projection, projection_limits(run.to_f.um + 0.001.um, nil)).polygons
    gaps.interacting(wide).interacting(own).output("#{name}.#{rule}",
      "#{name}.#{rule}: space under #{space} um beside a line wider than #{width} um, over a run of more than #{run} um")
  end
end
