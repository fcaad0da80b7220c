DESIGN example ;
END DESIGN
